#!/usr/bin/env python3
# Scan chain tracer
import argparse
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<mark>[(){}\[\]:;,.=])
""", re.VERBOSE | re.DOTALL)

# Cells on a chain
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
PLAIN_STATE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "comment":
            yield kind, match.group()


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        value = stream[position][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"{path}: expected {expected}, found {value} at token {position}")
        position += 1
        return value

    def expression(module):
        # Return the bits of an expression, most significant first
        if peek() == "{":
            take("{")
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        kind = stream[position][0]
        value = take()
        if kind == "constant":
            width_text, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            width = int(width_text) if width_text else 32
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") for d in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.rjust(width, "0")[-width:]
            return [f"const{b}" for b in binary]
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        if value in module.widths:
            high, low = module.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return [value]

    while position < len(stream):
        word = take()
        if word != "module":
            continue
        module = Module(take())
        take("(")
        while peek() != ")":
            item = take()
            if item != ",":
                module.ports.append(item)
        take(")")
        take(";")
        while peek() != "endmodule":
            head = take()
            if head in ("input", "output", "inout", "wire"):
                while peek() in ("wire", "logic", "reg", "signed"):
                    take()
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if take() == ";":
                        break
            elif head == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                cell = head
                if peek() == "#":
                    raise SyntaxError(f"{path}: parameters on instance of {cell}")
                name = take()
                pins = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


class Nets:
    """Nets of one module, with assign aliases joined"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((index, pin, len(bits) - 1 - position))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def trace(module, chains, scan_in, scan_out, blocks):
    """Follow each chain from its input port to its output port"""
    nets = Nets(module)
    outputs = {nets.find(f"{scan_out}[{k}]"): k for k in range(chains)}
    results = []
    on_chain = set()
    faults = []

    def terminals(net, inverted, buffers, depth, found):
        # Collect the scan loads behind a net, through buffers and inverters
        if net in outputs:
            found.append(("port", None, outputs[net], inverted, buffers))
        for index, pin, bit in nets.loads.get(net, []):
            cell, name, pins = module.instances[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, 0, inverted, buffers))
            elif cell in blocks and pin == scan_in:
                found.append(("block", index, bit, inverted, buffers))
            elif depth < 256 and pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                for out in pins.get("Y", []):
                    terminals(nets.find(out), inverted ^ bool(INVERTER.match(cell)), buffers + 1, depth + 1, found)
        return found

    for chain in range(chains):
        net = nets.find(f"{scan_in}[{chain}]")
        length = 0
        inverted = 0
        flops = []
        buffers = 0
        visited = set()
        while True:
            if net in visited:
                faults.append(f"chain {chain} loops at net {net}")
                break
            visited.add(net)
            found = terminals(net, 0, 0, 0, [])
            if len(found) != 1:
                what = "no scan load" if not found else f"{len(found)} scan loads"
                faults.append(f"chain {chain} stops at net {net} ({what}) after {length} flops")
                break
            kind, index, bit, flip, extra = found[0]
            inverted ^= flip
            buffers += extra
            if kind == "port":
                if bit != chain:
                    faults.append(f"chain {chain} ends on {scan_out}[{bit}]")
                break
            cell, name, pins = module.instances[index]
            if kind == "flop":
                length += 1
                inverted ^= 1
                flops.append(name)
                on_chain.add(index)
                out_pin = "QN"
            else:
                inner = blocks[cell][bit]
                length += inner["length"]
                inverted ^= inner["inverted"]
                flops.append(f"{name}/chain {bit} ({inner['length']} flops)")
                out_pin = scan_out
            bits = pins.get(out_pin, [])
            if not bits:
                faults.append(f"chain {chain}: {name} has no {out_pin}")
                break
            net = nets.find(bits[len(bits) - 1 - bit])
        results.append({"chain": chain, "length": length, "inverted": inverted, "buffers": buffers,
                        "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                        "flops": flops})
    scan_flops = [i for i, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)]
    missing = [module.instances[i][1] for i in scan_flops if i not in on_chain]
    if missing:
        faults.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")
    plain = [name for cell, name, _ in module.instances if PLAIN_STATE.match(cell)]
    if plain:
        faults.append(f"{len(plain)} flops or latches have no scan input, first {plain[0]}")
    for entry in results:
        if entry["length"] == 0:
            faults.append(f"chain {entry['chain']} holds no flop")
    return results, len(scan_flops), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="a hardened block whose chains the top links")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--json")
    parser.add_argument("--plusargs")
    arguments = parser.parse_args()

    faults = []

    # Trace each block on its own
    blocks = {}
    for block, netlist, count in arguments.block:
        print(f"scan chains: reading {netlist}", flush=True)
        module = parse(netlist)[block]
        results, flop_count, block_faults = trace(module, int(count), arguments.scan_in, arguments.scan_out, {})
        faults += [f"{block}: {fault}" for fault in block_faults]
        blocks[block] = {r["chain"]: r for r in results}
        for r in results:
            print(f"scan chains: {block} chain {r['chain']}: {r['length']} flops")

    # Trace the top
    print(f"scan chains: reading {arguments.netlist}", flush=True)
    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        print(f"scan chains: FAIL, no module {arguments.top} in {arguments.netlist}")
        return 1
    results, flop_count, top_faults = trace(modules[arguments.top], arguments.chains,
                                            arguments.scan_in, arguments.scan_out, blocks)
    faults += [f"{arguments.top}: {fault}" for fault in top_faults]

    # Report
    print(f"scan chains: {arguments.top} holds {flop_count} scan flops of its own")
    print(f"{'chain':>5}  {'flops':>6}  {'inverts':>7}  {'buffers':>7}  first / last")
    for r in results:
        print(f"{r['chain']:>5}  {r['length']:>6}  {r['inverted']:>7}  {r['buffers']:>7}  {r['first']} / {r['last']}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"top": arguments.top, "netlist": arguments.netlist, "chains": results,
                       "scan_flops": flop_count, "faults": faults}, handle, indent=2)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for r in results:
                handle.write(f"+chain_length_{r['chain']}={r['length']}\n")
                handle.write(f"+chain_inverted_{r['chain']}={r['inverted']}\n")
    for fault in faults:
        print(f"scan chains: {fault}")
    if faults:
        print(f"scan chains: FAIL ({len(faults)} faults)")
        return 1
    print("scan chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
