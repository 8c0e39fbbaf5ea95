#!/usr/bin/env bash
# Run the workload with the idle monitor on a copy of the sources
#   run_monitor.sh ROOT OUT    (ROOT holds rtl/, sim/, tb/ and designs/)
set -euo pipefail
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

root=$(realpath "$1")
out=$(realpath -m "$2")
here=$(dirname "$(realpath "$0")")
mkdir -p "$out"

# List the design and bench files in their order
files=$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + ["sim/fakeregfile_128x64.sv", "sim/fakeregfile_64x64.sv"] + d["bench"]["files"]))' "$root/designs/rip_quad.json")
sources=()
for f in $files; do
  sources+=("$root/$f")
done

# Build the bench with the monitor bound into every port
echo "Building the bench of $root with the idle monitor"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique --top-module rip_quad_tb \
  --Mdir "$out/obj" -o bench -j 4 -CFLAGS -O0 -I"$root/rtl" "${sources[@]}" "$here/rip_idle_monitor.sv" -DFUNCTIONAL \
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

# Run the workload
echo "Running test=workload +seed=1"
status=0
"$out/obj/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns=1.111 > "$out/workload.log" 2>&1 || status=$?
grep -E 'FIGURE|BENCH (PASS|FAIL)|port [0-3]:' "$out/workload.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/workload.log"; then
  echo "FAIL: the workload run did not pass (exit $status), see $out/workload.log"
  exit 1
fi

# Sort the idle cycles by cause, and count what an ideal port sends on the same arrivals
python3 "$here/idle_causes.py" "$out/workload.log"
python3 "$here/traffic_bound.py" "$out/workload.log" 1
