#!/usr/bin/env python3
"""Fan-in cones of the registers that a late change touches"""
import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

STATEMENT_END = ";"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
DRIVE = re.compile(r"^(.*?)x(p?\d+)(p\d+)?[a-z]*$")

# Cells whose inputs may all be swapped; other cells swap only pins of one letter (A1, A2)
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$")


class Library:
    """Pins, functions and kinds of the cells in Liberty files"""

    def __init__(self, paths):
        self.inputs = {}
        self.outputs = {}
        self.clocks = {}
        self.functions = {}
        self.sequential = set()
        self.buses = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        bus = None
        types = {}
        type_name = None
        depth = 0
        cell_depth = pin_depth = -1
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"type\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    type_name = match.group(1)
                    types[type_name] = [0, 0]
                match = re.match(r"bit_(from|to)\s*:\s*(\d+)", stripped)
                if match and type_name is not None:
                    types[type_name][0 if match.group(1) == "from" else 1] = int(match.group(2))
                match = re.match(r"bus\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match and cell is not None and depth == cell_depth + 1:
                    bus = {"name": match.group(1), "type": None, "direction": None}
                    pin = match.group(1)
                    pin_depth = depth
                if bus is not None and depth == pin_depth + 1:
                    match = re.match(r"bus_type\s*:\s*\"?(\w+)", stripped)
                    if match:
                        bus["type"] = match.group(1)
                match = re.match(r"cell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = match.group(1)
                    cell_depth = depth
                    self.inputs[cell] = []
                    self.outputs[cell] = []
                    self.clocks[cell] = set()
                    self.functions[cell] = {}
                match = re.match(r"pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", stripped)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None and depth == cell_depth + 1 and re.match(
                        r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", stripped):
                    self.sequential.add(cell)
                if bus is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        bus["direction"] = match.group(1)
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        if match.group(1) == "input":
                            self.inputs[cell].append(pin)
                        elif match.group(1) == "output":
                            self.outputs[cell].append(pin)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        self.functions[cell][pin] = match.group(1).replace(" ", "")
                    if re.match(r"clock\s*:\s*true", stripped):
                        self.clocks[cell].add(pin)
                depth += line.count("{") - line.count("}")
                if type_name is not None and depth <= 1:
                    type_name = None
                if pin is not None and depth <= pin_depth:
                    if bus is not None:
                        first, last = types[bus["type"]]
                        step = 1 if last >= first else -1
                        bits = [f"{bus['name']}[{i}]" for i in range(first, last + step, step)]
                        self.buses.setdefault(cell, {})[bus["name"]] = bits
                        target = self.inputs if bus["direction"] == "input" else self.outputs
                        target[cell].extend(bits)
                        bus = None
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def known(self, master):
        return master in self.inputs

    def is_state(self, master):
        # registers, clock gates and macros end a cone
        if master in self.sequential:
            return True
        outputs = self.outputs.get(master, [])
        return any(pin not in self.functions[master] for pin in outputs)


class Netlist:
    """One flat structural netlist: instances, pins and nets"""

    def __init__(self, path):
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.read(path)

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:].strip()
        return token

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(STATEMENT_END):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire", "reg", "supply")):
                if statement.startswith("endmodule") and STATEMENT_END not in statement:
                    pass
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, bus, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = self.name(name)
                    bits = [name]
                    if bus:
                        step = 1 if int(low) <= int(high) else -1
                        bits = [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.aliases[self.name(left)] = self.name(right)
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, instance, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    # bus pin: bits from the most significant down
                    bits = [self.name(bit) for bit in net.strip("{}").split(",")]
                    pins[pin] = bits
                elif net:
                    pins[pin] = self.name(net)
            self.instances[self.name(instance)] = (master, pins)

    def connect(self, library):
        # split bus pins into bits, then sort each pin into drivers and loads by its Liberty direction
        for instance, (master, pins) in self.instances.items():
            for pin in [p for p, net in pins.items() if isinstance(net, list)]:
                bits = library.buses.get(master, {}).get(pin)
                if bits is None or len(bits) != len(pins[pin]):
                    raise SystemExit(f"eco cones: bus {pin} of {master} ({instance}) does not match its Liberty")
                for bit, net in zip(bits, pins.pop(pin)):
                    pins[bit] = net
            if not library.known(master):
                if pins:
                    raise SystemExit(f"eco cones: no Liberty for {master} ({instance})")
                continue
            for pin, net in pins.items():
                if pin in library.outputs[master]:
                    self.drivers[net] = (instance, pin)
                elif pin in library.inputs[master]:
                    self.loads[net].append((instance, pin))
        for net in self.outputs:
            self.loads[net].append((None, net))
        for left, right in self.aliases.items():
            self.loads[right].append((None, left))


def base_name(master):
    core = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    match = DRIVE.match(core)
    return match.group(1) if match else core


class Simulator:
    """Random simulation of both netlists from the same values at the cone ends"""

    def __init__(self, library, width):
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = {}

    def leaf(self, *identity):
        digest = hashlib.sha256(repr(identity).encode()).digest()
        return random.Random(digest).getrandbits(self.width)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.library.functions[master][pin]
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            text = re.sub(r"\b1\b", "m", re.sub(r"\b0\b", "0", text))
            self.compiled[key] = eval(f"lambda v, m: ({text}) & m")
        return self.compiled[key]

    def simulate(self, netlist, register_names):
        library = self.library
        memo = {}

        def end_name(instance):
            return register_names.get(instance, instance)

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in memo:
                    continue
                if current in netlist.aliases and current not in netlist.drivers:
                    target = netlist.aliases[current]
                    if target in memo:
                        memo[current] = memo[target]
                    else:
                        stack.append((current, False))
                        stack.append((target, False))
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    memo[current] = self.leaf("port" if current in netlist.inputs else "undriven", current)
                    continue
                instance, pin = driver
                master, pins = netlist.instances[instance]
                if library.is_state(master):
                    memo[current] = self.leaf("end", end_name(instance), pin)
                    continue
                inputs = library.inputs[master]
                missing = [pins[p] for p in inputs if p in pins and pins[p] not in memo]
                if missing and not expanded:
                    stack.append((current, True))
                    for item in missing:
                        stack.append((item, False))
                    continue
                values = {p: memo[pins[p]] if p in pins else 0 for p in inputs}
                memo[current] = self.function(master, pin)(values, self.mask)
            return memo[net]

        for net in list(netlist.drivers) + list(netlist.inputs) + list(netlist.aliases):
            visit(net)
        return memo


def read_registers(path):
    # register record: instance name to the RTL register it holds
    names = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[2] != "-":
                names[fields[2]] = fields[0]
    return names


def endpoints(netlist, library, register_names):
    # every cone end that logic feeds: register and macro data pins, and output ports
    found = {}
    for instance, (master, pins) in netlist.instances.items():
        if not library.known(master) or not library.is_state(master):
            continue
        for pin in library.inputs[master]:
            if pin in library.clocks[master] or pin not in pins:
                continue
            found[(register_names.get(instance, instance), pin)] = (instance, pins[pin])
    for port in netlist.outputs:
        found[("port", port)] = (None, port)
    return found


def plain_name(prefix, name):
    # a new name of letters, digits and underscores
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", name.strip("_"))


def tcl_word(text):
    return "{" + text + "}"


def scan_twin(master):
    # the scan flop of the same drive and flavour, as the flow swaps them in
    match = re.match(r"^DFFHQNx(\d+)_ASAP7_75t_([A-Z]+)$", master)
    if not match:
        raise SystemExit(f"eco cones: FAIL, new register of {master} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def clock_root(netlist, library, net):
    # follow a clock net back through buffers to its port or clock gate
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"port:{net}"
        master, pins = netlist.instances[driver[0]]
        inputs = library.inputs[master]
        if library.is_state(master) or len(inputs) != 1:
            return f"inst:{driver[0]}"
        net = pins[inputs[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--frozen-registers", required=True)
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changed-registers", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_L")
    parser.add_argument("--out", required=True, help="patch as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # read the Liberty, the three netlists and both register records
    library = Library(args.lib)
    frozen = Netlist(args.frozen)
    changed = Netlist(args.changed)
    layout = Netlist(args.layout)
    for netlist in (frozen, changed, layout):
        netlist.connect(library)
    frozen_names = read_registers(args.frozen_registers)
    changed_names = read_registers(args.changed_registers)
    print(f"eco cones: {len(frozen.instances)} frozen, {len(changed.instances)} changed, "
          f"{len(layout.instances)} layout instances")

    # simulate all three from the same random values at the cone ends; the layout keeps the frozen names
    simulator = Simulator(library, args.patterns)
    frozen_values = simulator.simulate(frozen, frozen_names)
    changed_values = simulator.simulate(changed, changed_names)
    layout_values = simulator.simulate(layout, frozen_names)

    # compare the synthesized netlists cone end by cone end: a register's data pin, a clock gate's
    # enable, a macro's input, an output port; an end that only the change has is a new register
    frozen_ends = endpoints(frozen, library, frozen_names)
    changed_ends = endpoints(changed, library, changed_names)
    lost = sorted(set(frozen_ends) - set(changed_ends))
    if lost:
        raise SystemExit(f"eco cones: FAIL, {len(lost)} cone ends of the frozen netlist are gone, "
                         f"first {lost[0]}; a removed register is not taken")
    differing = sorted(key for key in changed_ends if key in frozen_ends
                       and changed_values[changed_ends[key][1]] != frozen_values[frozen_ends[key][1]])
    new_registers = sorted({key[0] for key in changed_ends if key not in frozen_ends})
    print(f"eco cones: {len(changed_ends)} cone ends, {len(differing)} changed, {len(new_registers)} new registers")

    # layout nets by their values
    layout_ends = endpoints(layout, library, frozen_names)
    layout_by_values = collections.defaultdict(list)
    for net, values in layout_values.items():
        layout_by_values[values].append(net)
    least_activity = args.patterns // 256

    def layout_choice(values):
        # a net of the layout with these values; nets that seldom toggle tell too little
        ones = bin(values).count("1")
        if min(ones, args.patterns - ones) < least_activity:
            return None
        best = None
        for net in layout_by_values.get(values, []):
            # prefer the logic's own driver, then a buffer's output, then an input port
            driver = layout.drivers.get(net)
            rank = 2
            if driver is not None:
                master = layout.instances[driver[0]][0]
                function = library.functions.get(master, {}).get(driver[1], "")
                inputs = library.inputs.get(master, [])
                rank = 1 if (len(inputs) == 1 and function.strip("()") == inputs[0]) else 0
            if best is None or (rank, net) < best:
                best = (rank, net)
        return None if best is None else best[1]

    # copy the changed cones, reusing every layout net that carries the same values or their complement
    new_cells = {}
    new_nets = {}
    order = []
    registers = []

    def available(net):
        if net in new_nets:
            return new_nets[net]
        found = layout_choice(changed_values[net])
        if found is None:
            complement = layout_choice(changed_values[net] ^ simulator.mask)
            if complement is not None:
                name = plain_name("eco_invert_", net)
                new_cells[name] = (name, args.inverter, {"A": complement}, {"Y": "eco_net_" + name[4:]})
                order.append(name)
                found = "eco_net_" + name[4:]
        if found is not None:
            new_nets[net] = found
        return found

    def need(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if available(current) is not None:
                stack.pop()
                continue
            if current in changed.aliases and current not in changed.drivers:
                target = changed.aliases[current]
                if available(target) is not None:
                    new_nets[current] = new_nets[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            driver = changed.drivers.get(current)
            if driver is None:
                raise SystemExit(f"eco cones: FAIL, {current} has no driver and no match in the layout")
            instance, pin = driver
            master, pins = changed.instances[instance]
            if library.is_state(master):
                # a new register: a scan flop under its synthesized name, with the brackets escaped as the
                # database keeps them, and its data pin a cone end of its own
                if changed_names.get(instance) not in new_registers:
                    raise SystemExit(f"eco cones: FAIL, cone end {instance} has no match in the layout")
                name = instance.replace("[", "\\[").replace("]", "\\]")
                net_name = plain_name("eco_net_", current)
                new_cells[instance] = (name, scan_twin(master), {}, {pin: net_name})
                order.append(instance)
                registers.append((instance, name, clock_root(changed, library, pins["CLK"])))
                new_nets[current] = net_name
                stack.pop()
                continue
            inputs = [pins[p] for p in library.inputs[master] if p in pins]
            function = library.functions[master].get(pin, "")
            if len(inputs) == 1 and function.strip("()") == library.inputs[master][0]:
                # buffers of the changed netlist are left to repair
                if available(inputs[0]) is not None:
                    new_nets[current] = new_nets[inputs[0]]
                    stack.pop()
                else:
                    stack.append(inputs[0])
                continue
            pending = [n for n in inputs if available(n) is None]
            if pending:
                stack.extend(pending)
                continue
            name = plain_name("eco_", instance)
            if instance not in new_cells:
                connections = {p: new_nets[pins[p]] for p in library.inputs[master] if p in pins}
                new_cells[instance] = (name, master, connections, {})
                order.append(instance)
            net_name = plain_name("eco_net_", current)
            new_cells[instance][3][pin] = net_name
            new_nets[current] = net_name
            stack.pop()
        return new_nets[net]

    # rewire each changed cone end in the layout; an output port through its port buffer
    rewires = []
    for key in differing:
        target = need(changed_ends[key][1])
        instance, net = layout_ends[key]
        if instance is None:
            driver = layout.drivers.get(net)
            if driver is None:
                raise SystemExit(f"eco cones: FAIL, output {net} has no driver in the layout")
            instance, pin = driver[0], library.inputs[layout.instances[driver[0]][0]][0]
            net = layout.instances[driver[0]][1][pin]
        else:
            pin = key[1]
        if net != target:
            rewires.append((instance, pin, net, target))

    # build the data cone of every new register that the changed cones reach
    done = set()
    while len(done) < len(registers):
        for instance, _, _ in list(registers):
            if instance in done:
                continue
            done.add(instance)
            master, pins = changed.instances[instance]
            for pin in library.inputs[master]:
                if pin in pins and pin not in library.clocks[master]:
                    new_cells[instance][2][pin] = need(pins[pin])
    unreached = sorted(set(new_registers) - {changed_names.get(i, i) for i, _, _ in registers})
    if unreached:
        raise SystemExit(f"eco cones: FAIL, new registers that no changed cone reads: {unreached[:5]}")

    # sweep the layout cells that feed nothing once the ends are rewired
    load_count = collections.Counter({net: len(loads) for net, loads in layout.loads.items()})
    for instance, pin, old, new in rewires:
        load_count[old] -= 1
        load_count[new] += 1
    for instance in order:
        for net in new_cells[instance][2].values():
            load_count[net] += 1
    dead = set()
    work = [old for _, _, old, _ in rewires]
    while work:
        net = work.pop()
        if load_count[net] > 0 or net in layout.outputs:
            continue
        driver = layout.drivers.get(net)
        if driver is None or driver[0] in dead:
            continue
        master, pins = layout.instances[driver[0]]
        if library.is_state(master):
            continue
        outputs = [pins[p] for p in library.outputs[master] if p in pins]
        if any(load_count[n] > 0 for n in outputs):
            continue
        dead.add(driver[0])
        for p in library.inputs[master]:
            if p in pins:
                load_count[pins[p]] -= 1
                work.append(pins[p])

    # write the patch as Tcl lists
    with open(args.out, "w") as patch:
        patch.write("set eco_cells {\n")
        for instance in order:
            name, master, _, _ = new_cells[instance]
            patch.write(f"  {{{tcl_word(name)} {master}}}\n")
        patch.write("}\nset eco_nets {\n")
        for instance in order:
            for net in new_cells[instance][3].values():
                patch.write(f"  {tcl_word(net)}\n")
        patch.write("}\nset eco_connections {\n")
        for instance in order:
            name, _, inputs, outputs = new_cells[instance]
            for pin, net in list(inputs.items()) + list(outputs.items()):
                patch.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        patch.write("}\nset eco_registers {\n")
        for _, name, root in registers:
            patch.write(f"  {{{tcl_word(name)} {tcl_word(root)}}}\n")
        patch.write("}\nset eco_rewires {\n")
        for instance, pin, old, new in rewires:
            patch.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(old)} {tcl_word(new)}}}\n")
        patch.write("}\nset eco_removed {\n")
        for instance in sorted(dead):
            patch.write(f"  {tcl_word(instance)}\n")
        patch.write("}\n")

    # write the report
    masters = collections.Counter(base_name(new_cells[i][1]) for i in order)
    with open(args.report, "w") as report:
        report.write(f"cone ends compared {len(changed_ends)}\n")
        report.write(f"cone ends changed {len(differing)}\n")
        for key in differing:
            report.write(f"  changed {' '.join(key)}\n")
        report.write(f"registers added {len(registers)}\n")
        for instance, _, root in registers:
            report.write(f"  added {instance} on {root}\n")
        report.write(f"cells added {len(order)}\n")
        for base, number in sorted(masters.items()):
            report.write(f"  {base} {number}\n")
        report.write(f"cells removed {len(dead)}\n")
        report.write(f"pins rewired {len(rewires)}\n")
    print(f"eco cones: {len(differing)} changed cone ends, {len(registers)} new registers, {len(order)} cells to add, "
          f"{len(dead)} cells to remove, {len(rewires)} pins to rewire")


if __name__ == "__main__":
    main()
