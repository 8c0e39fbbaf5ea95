#!/usr/bin/env python3
# Miter proofs for the second draw's survivors

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRATCH = os.environ.get("MUTANT_SCRATCH", os.path.join(ROOT, "build", "mutants"))
NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
# Blackboxes of the macros and the clock gate cell, from their Liberty
BOXES = [os.path.join(NLDM, name) for name in ("fakeregfile_128x64.lib", "fakeregfile_64x64.lib",
                                               "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")]

PORT_UNITS = ["rip_ingress", "rip_flit_store", "rip_lookup", "rip_head_stage", "rip_selection", "rip_egress"]

SELECTION = ["rip_selection"]
EGRESS = ["rip_egress"]
PROBES_24 = ["outcome_live", "outcome_vc", "outcome_head", "packet_vc", "reset_n", "occupancy",
             "u_ingress.input_valid", "u_ingress.input_flit"]

# A miter case builds a gold and a mutant copy of one scope. Units outside the scope and the SRAM
# macros become pins of the scope, shared by both copies, and every scope output is compared in every
# cycle. A mask limits a compare (or an input's equality) to the bits where the mask expression is 1.
# A property case checks the rules in its include file on one copy. A case may cut named signals (or
# some of their bits) into free inputs, and may set its own limit in seconds for ABC.

CASES = {
    # 28: the queue unit against the selection's rules, and the rules proved on the selection
    "m28-queue": {
        "what": "28, route queue entry 1 loses its reset write, queue unit under the selection's rules",
        "patch": "m28_route_entry_reset.patch",
        "top": "rip_route_queue",
        "mutant_parameters": ["MUTATED=1"],
        "include": "route_queue_environment.vh",
        "expect": "PASS",
    },
    "m28-queue-bad": {
        "what": "28 check on a bad input: entry 1 never written after reset",
        "patch": "n28_route_entry_write.patch",
        "top": "rip_route_queue",
        "mutant_parameters": ["MUTATED=1"],
        "include": "route_queue_environment.vh",
        "expect": "FAIL",
    },
    "m28-rules": {
        "what": "28, the selection keeps the route queue rules (RTL alone)",
        "mode": "property",
        "patch": None,
        "top": "rip_port",
        "keep": SELECTION,
        "include": "selection_route_rules.vh",
        "expect": "PASS",
    },
    "m28-rules-bad": {
        "what": "28 rules check on a bad input: route_issue taken from every issue",
        "mode": "property",
        "patch": "n28_route_issue.patch",
        "top": "rip_port",
        "keep": SELECTION,
        "include": "selection_route_rules.vh",
        "expect": "FAIL",
    },

    # 106: the selection, the egress and the allocator, each with the other side's freedom
    "m106-selection": {
        "what": "106, pick_head with pick[0] stuck at 1, selection unit",
        "patch": "m106_pick_head.patch",
        "top": "rip_port",
        "keep": SELECTION,
        "masked": {"req_head": "g_req_valid",
                   "u_egress__outcome_head": "g_u_egress__outcome_live",
                   "u_head_stage__outcome_head": "|g_u_head_stage__outcome_grant"},
        "expect": "PASS",
    },
    "m106-selection-bad": {
        "what": "106 selection check on a bad input: req_head compared while req_valid is low",
        "patch": "m106_pick_head.patch",
        "top": "rip_port",
        "keep": SELECTION,
        "masked": {"u_egress__outcome_head": "g_u_egress__outcome_live",
                   "u_head_stage__outcome_head": "|g_u_head_stage__outcome_grant"},
        "expect": "FAIL",
    },
    "m106-egress": {
        "what": "106, egress with outcome_head free while outcome_live is low, grant_vc free while grant_valid is low",
        "patch": None,
        "top": "rip_port",
        "keep": EGRESS,
        "per_copy": {"u_selection__outcome_head": "u_selection__outcome_live", "grant_vc": "{3{grant_valid}}"},
        # the head stage's outcome_head is the selection's output, which m106-selection judges
        "masked": {"u_head_stage__outcome_head": "1'b0"},
        "expect": "PASS",
    },
    "m106-allocator": {
        "what": "106, allocator with req_head free while req_valid is low",
        "patch": None,
        "top": "rip_vc_allocator",
        "per_copy": {"req_head": "req_valid"},
        "masked": {"grant_vc": "{{3{g_grant_valid[3]}}, {3{g_grant_valid[2]}}, {3{g_grant_valid[1]}}, {3{g_grant_valid[0]}}}"},
        "expect": "PASS",
    },
    "m106-allocator-bad": {
        "what": "106 allocator check on a bad input: grant_vc compared while grant_valid is low",
        "patch": None,
        "top": "rip_vc_allocator",
        "per_copy": {"req_head": "req_valid"},
        "expect": "FAIL",
    },

    # 24: the egress under the packet rule, and the rule proved on the partition
    "m24-egress": {
        "what": "24, packet_vc bit 0 of the escape input VC stuck at 1, egress under the packet rule",
        "patch": "m24_escape_packet_vc.patch",
        "top": "rip_port",
        "keep": EGRESS,
        "include": "egress_packet_rule.vh",
        "expect": "PASS",
    },
    "m24-egress-bad": {
        "what": "24 egress check on a bad input: no packet rule",
        "patch": "m24_escape_packet_vc.patch",
        "top": "rip_port",
        "keep": EGRESS,
        "expect": "FAIL",
    },
    "m24-allocator": {
        "what": "24, the allocator gives a granted escape head the escape VC (RTL alone)",
        "mode": "property",
        "patch": None,
        "top": "rip_vc_allocator",
        "include": "allocator_escape_rule.vh",
        "expect": "PASS",
    },
    "m24-allocator-bad": {
        "what": "24 allocator check on a bad input: the escape VC asked of adaptive heads",
        "mode": "property",
        "patch": None,
        "top": "rip_vc_allocator",
        "include": "allocator_escape_rule.vh",
        "defines": ["ADAPTIVE_HEADS"],
        "expect": "FAIL",
    },
    "m24-rule": {
        "what": "24, the partition keeps the packet rule under the link and allocator rules (RTL alone)",
        "mode": "property",
        "patch": None,
        "top": "rip_port",
        "keep": PORT_UNITS,
        "probes": PROBES_24,
        "include": "partition_packet_rule.vh",
        "expect": "PASS",
        "seconds": 2400,
        "open": "dprove gave up undecided after 967 s; m24-rule-cut decides the rule",
    },
}

# The packet rule concerns the escape input VC alone. The signals below carry the other VCs' state,
# the route entries and the readiness of outputs. Each is cut into a free input in every cycle, so the
# cut partition can do all that the whole one can, and more, and the rule proved on it holds for both.
CUTS_24 = {
    "u_selection.head_ready": None,
    "u_selection.route_present": None,
    "u_selection.route": None,
    "u_selection.stalled": None,
    "u_selection.claim_sent": None,
    "u_selection.body_ready": None,
    "u_selection.queue_count": None,
    "u_selection.request_flags": list(range(0, 15)),
    "u_selection.flit_ready": [0, 1, 2],
    "u_selection.issued": list(range(0, 6)),
    "u_head_stage.readahead_possible": [0, 1, 2],
    "u_head_stage.fill_wins": None,
    "u_head_stage.late_wins": None,
}

CASES["m24-rule-cut"] = dict(CASES["m24-rule"], cuts=CUTS_24,
                             what="24, the partition keeps the packet rule, other VCs and outputs cut free (RTL alone)")
del CASES["m24-rule-cut"]["open"]

# Bad input of the rule check: grant_vc of an escape head left free
CASES["m24-rule-bad"] = dict(CASES["m24-rule"], defines=["FREE_GRANT_VC"], expect="FAIL", open="runs with m24-rule",
                             what="24 rule check on a bad input: grant_vc of an escape head left free")

# Bad inputs of the cut rule check: grant_vc of an escape head left free, and packets without framing
CASES["m24-rule-cut-bad"] = dict(CASES["m24-rule-cut"], defines=["FREE_GRANT_VC"], expect="FAIL",
                                 what="24 cut rule check on a bad input: grant_vc of an escape head left free")
CASES["m24-rule-cut-framing-bad"] = dict(CASES["m24-rule-cut"], defines=["UNFRAMED"], expect="FAIL",
                                         what="24 cut rule check on a bad input: packets on the west link unframed")

# Bad input of the egress check: outcome_head free in every cycle
CASES["m106-egress-bad"] = dict(CASES["m106-egress"], expect="FAIL",
                                what="106 egress check on a bad input: outcome_head free in every cycle",
                                per_copy={"u_selection__outcome_head": "1'b0", "grant_vc": "{3{grant_valid}}"})

# unbounded proof: fold the constraints in, merge equivalent registers by induction, then PDR
ABC_SCRIPT = "fold; strash; scorr; dprove"

# Scan shift opens every clock gate and is no function of the RTL: hold it off, as sign-off does
TIED = {"scan_en": "1'b0"}

# gated registers, rewritten as enable registers on clk in both copies
GATED = {
    "rtl/port/rip_route_queue.sv": [("entry_clk", "entry_write")],
    "rtl/port/rip_egress.sv": [("entry_clk", "entry_write")],
    "rtl/port/rip_head_stage.sv": [("head_clk", "head_enable")],
}


def say(case, text):
    print(f"[{time.strftime('%H:%M:%S')}] {case}: {text}", flush=True)


def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def design_files(top):
    if top == "rip_vc_allocator":
        return ["rtl/rip_pkg.sv", "rtl/quad/rip_vc_allocator.sv"]
    files = json.load(open(os.path.join(ROOT, "designs", "rip_port.json")))["files"]
    return [f for f in files if f.startswith("rtl/")]


def make_copy(case, spec, side, folder):
    source = os.path.join(folder, side)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(source, "rtl"))

    # apply the mutation; a property case checks its one copy, patched or not
    if spec["patch"] and (side == "mutant" or spec.get("mode") == "property"):
        patch = os.path.join(HERE, spec["patch"])
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-i", patch], cwd=source,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"patch {spec['patch']} does not apply: {result.stdout}{result.stderr}")
        say(case, f"applied {spec['patch']} to the {side} copy")

    # turn each gated register into an enable register, so that the proof has one clock
    for name, gates in GATED.items():
        path = os.path.join(source, name)
        text = open(path).read()
        for clock, enable in gates:
            old = f"always_ff @(posedge {clock}) begin"
            if text.count(old) == 0:
                raise RuntimeError(f"no register on {clock} in {name}")
            text = text.replace(old, f"always_ff @(posedge clk) if ({enable} || scan_en) begin")
            if len(re.findall(rf"\b{clock}\b", text)) != 2:
                raise RuntimeError(f"{clock} in {name} has a load besides its register")
        open(path, "w").write(text)
    for path in design_files("rip_port"):
        for line in open(os.path.join(source, path)):
            if "posedge" in line and "posedge clk" not in line:
                raise RuntimeError(f"register on another clock in {path}: {line.strip()}")
    return source


def build_copy(case, spec, side, folder, timeout):
    source = make_copy(case, spec, side, folder)
    top = spec["top"]
    boxed = [u for u in PORT_UNITS if u not in spec.get("keep", PORT_UNITS)]
    options = " ".join(f"--blackboxed-module {u}" for u in boxed)
    files = " ".join(os.path.join(source, f) for f in design_files(top))
    name = f"scope_{side}"
    parameters = " ".join(f"-G {p}" for p in spec.get("mutant_parameters", []) if side == "mutant")
    script = os.path.join(folder, f"{side}.ys")
    with open(script, "w") as out:
        for box in BOXES:
            out.write(f"read_liberty -lib {box}\n")
        out.write(f"read_slang --top {top} -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing "
                  f"--ignore-assertions --unroll-limit 100000 {options} {parameters} -I{source}/rtl {files}\n")
        out.write(f"hierarchy -top {top}\n")
        out.write("proc\n")
        out.write("flatten\n")
        out.write("delete t:ICGx1_ASAP7_75t_R\n")
        # cut the named signals into free inputs
        for wire, bits in spec.get("cuts", {}).items():
            out.write(f"select -assert-count 1 w:{wire}\n")
            if bits is None:
                out.write(f"cutpoint w:{wire}\n")
            else:
                pieces = " ".join(f"w:{wire}[{b}]" for b in bits)
                out.write(f"splitnets w:{wire}\n")
                out.write(f"select -assert-count {len(bits)} {pieces}\n")
                out.write(f"cutpoint {pieces}\n")
        for probe in spec.get("probes", []):
            out.write(f"expose w:{probe}\n")
        out.write("expose -evert -sep __ t:rip_* t:fakeregfile_*\n")
        out.write("opt_clean\n")
        out.write(f"rename {top} {name}\n")
        out.write(f"tee -o {folder}/{side}.stat stat\n")
        out.write(f"write_rtlil {folder}/{side}.il\n")
        out.write(f"write_json {folder}/{side}.json\n")
    say(case, f"reading the {side} copy of {top}" + (f" without {', '.join(boxed)}" if boxed else ""))
    code = run(["yosys", "-q", "-s", script], os.path.join(folder, f"{side}.log"), folder, timeout)
    if code != 0:
        raise RuntimeError(f"yosys failed on the {side} copy, see {folder}/{side}.log")


def write_miter(spec, folder):
    ports = json.load(open(os.path.join(folder, "gold.json")))["modules"]["scope_gold"]["ports"]
    sides = (("gold", "g_"), ("mutant", "m_")) if spec.get("mode", "miter") == "miter" else (("gold", "g_"),)
    if len(sides) == 2:
        mutant_ports = json.load(open(os.path.join(folder, "mutant.json")))["modules"]["scope_mutant"]["ports"]
        if {n: (p["direction"], len(p["bits"])) for n, p in ports.items()} != \
           {n: (p["direction"], len(p["bits"])) for n, p in mutant_ports.items()}:
            raise RuntimeError("the two copies have different pins")
    per_copy = spec.get("per_copy", {})
    masked = spec.get("masked", {})
    for name in list(per_copy) + list(masked):
        if name not in ports:
            raise RuntimeError(f"no pin {name}")

    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    names = {n: re.sub(r"\W", "_", n) for n in ports}
    if len(set(names.values())) != len(names):
        raise RuntimeError("two pins have the same name once cleaned")
    outputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    header = [f"input wire [{w - 1}:0] {names[n]}" for n, w in inputs if n not in TIED]
    header += [f"input wire [{w - 1}:0] m_{n}" for n, w in inputs if n in per_copy]

    lines = ["// Miter of the gold and the mutant copy" if len(sides) == 2 else "// Rules on the RTL", "module miter ("]
    lines.append(",\n".join(f"  {h}" for h in header))
    lines.append(");")
    lines.append("")
    for n, w in outputs:
        for _, prefix in sides:
            lines.append(f"  wire [{w - 1}:0] {prefix}{names[n]};")
    lines.append("")
    lines.append("  // functional mode")
    for n, w in inputs:
        if n in TIED:
            lines.append(f"  wire [{w - 1}:0] {names[n]} = {TIED[n]};")
    lines.append("")
    lines.append("  // the mutant copy's own value of an input, where the mask allows one")
    for n, w in inputs:
        if n in per_copy:
            lines.append(f"  wire [{w - 1}:0] mutant_{n} = ({n} & ({per_copy[n]})) | (m_{n} & ~({per_copy[n]}));")
    lines.append("")
    for side, prefix in sides:
        pins = [f".\\{n} ({'mutant_' + n if side == 'mutant' and n in per_copy else names[n]})" for n, _ in inputs]
        pins += [f".\\{n} ({prefix}{names[n]})" for n, _ in outputs]
        lines.append(f"  scope_{side} u_{side} (")
        lines.append(",\n".join(f"    {p}" for p in pins))
        lines.append("  );")
        lines.append("")
    for define in spec.get("defines", []):
        lines.append(f"`define {define}")
    if spec.get("include"):
        lines.append(f'`include "{spec["include"]}"')
        lines.append("")
    if len(sides) == 2:
        lines.append("  // same inputs, and the same outputs in every cycle")
        lines.append("  always @* begin")
        for n, w in outputs:
            mask = masked.get(n, f"{{{w}{{1'b1}}}}")
            lines.append(f"    assert (((g_{names[n]} ^ m_{names[n]}) & ({mask})) == {w}'d0);")
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    open(os.path.join(folder, "miter.sv"), "w").write("\n".join(lines) + "\n")
    return len(inputs), len(outputs)


def prove(case, spec, timeout):
    limit = spec.get("seconds", timeout + 60)
    folder = os.path.join(SCRATCH, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    try:
        for side in ("gold", "mutant") if spec.get("mode", "miter") == "miter" else ("gold",):
            build_copy(case, spec, side, folder, timeout)
        inputs, outputs = write_miter(spec, folder)
        say(case, f"miter with {inputs} shared pins and {outputs} {'compared ' if spec.get('mode', 'miter') == 'miter' else ''}outputs")

        # write the miter as AIGER, every register starting at zero
        with open(os.path.join(folder, "aiger.ys"), "w") as out:
            out.write(f"read_rtlil {folder}/gold.il\n")
            if spec.get("mode", "miter") == "miter":
                out.write(f"read_rtlil {folder}/mutant.il\n")
            out.write(f"read_verilog -formal -I{HERE} {folder}/miter.sv\n")
            out.write("prep -top miter\n")
            out.write("setundef -zero -init\n")
            out.write("flatten\n")
            out.write("setundef -undriven -anyseq\n")
            out.write("opt -full\n")
            out.write("techmap\n")
            out.write("opt -fast\n")
            out.write("memory_map -formal\n")
            out.write("simplemap\n")
            out.write("dffunmap\n")
            out.write("async2sync\n")
            out.write("aigmap\n")
            out.write("opt_clean\n")
            out.write(f"tee -o {folder}/miter.stat stat\n")
            out.write(f"write_aiger -zinit -map {folder}/miter.aim {folder}/miter.aig\n")
        say(case, "writing the miter as AIGER")
        if run(["yosys", "-q", "-s", "aiger.ys"], os.path.join(folder, "aiger.log"), folder, timeout) != 0:
            raise RuntimeError(f"yosys failed on the miter, see {folder}/aiger.log")
        latches = re.search(r"(\d+)\s+\$_(?:DFF|FF)_", open(os.path.join(folder, "miter.stat")).read())
        say(case, f"miter has {latches.group(1) if latches else 'no'} registers; running abc for at most {limit} s: {ABC_SCRIPT}")

        # merge equivalent registers, then prove the rest unbounded with PDR
        abc = f"read_aiger miter.aig; {ABC_SCRIPT}"
        code = run(["yosys-abc", "-c", abc], os.path.join(folder, "abc.log"), folder, limit)
        log = open(os.path.join(folder, "abc.log")).read()
        if code is None:
            status = "TIMEOUT"
        elif re.search(r"was asserted in frame|Networks are not equivalent|^SATISFIABLE", log, re.M | re.I):
            status = "FAIL"
        elif re.search(r"^Property proved|^Networks are equivalent|^UNSATISFIABLE", log, re.M):
            status = "PASS"
        else:
            status = "UNDECIDED"
    except (RuntimeError, OSError) as error:
        say(case, f"cannot run: {error}")
        status = "ERROR"
    seconds = time.time() - start
    good = status == spec["expect"]
    say(case, f"{status} in {seconds:.0f} s, expected {spec['expect']}: {'ok' if good else 'CHECK FAILS'}")
    return case, status, seconds, good


def main():
    parser = argparse.ArgumentParser(description="Prove the mutant miters, and show each check failing on a bad input")
    parser.add_argument("cases", nargs="*", default=[c for c in CASES if "open" not in CASES[c]],
                        help="cases to run (default: all that are not open)")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each case")
    args = parser.parse_args()

    # a missing tool fails the check
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not installed")
            return 1
    unknown = [c for c in args.cases if c not in CASES]
    if unknown:
        print(f"FAIL: unknown cases {' '.join(unknown)}")
        return 1

    os.makedirs(SCRATCH, exist_ok=True)
    for case in args.cases:
        say(case, CASES[case]["what"])
    for case in CASES:
        if case not in args.cases and "open" in CASES[case]:
            say(case, f"left out, open: {CASES[case]['open']}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda c: prove(c, CASES[c], args.timeout), args.cases))

    print()
    print(f"{'case':<26}{'result':<10}{'expected':<10}{'seconds':>8}")
    for case, status, seconds, good in results:
        print(f"{case:<26}{status:<10}{CASES[case]['expect']:<10}{seconds:>8.0f}{'' if good else '  <- check fails'}")
    failed = [r for r in results if not r[3]]
    print(f"\n{'FAIL' if failed else 'PASS'}: {len(results) - len(failed)} of {len(results)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
