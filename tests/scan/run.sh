#!/bin/bash
# Usage: tests/scan/run.sh NETLIST

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
netlist=${1:-}
work=${CHECK_DIR:-build/checks}/scan
time_limit=${SCAN_SECONDS:-900}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$(date +%s)

verdict() {
    echo "scan-check: $1 ($(( $(date +%s) - start )) s)"
    exit "$2"
}

# TOOLS AND INPUTS
for tool in tclsh iverilog vvp timeout sed; do
    command -v "$tool" > /dev/null || verdict "FAIL, $tool not found" 1
done
[ -n "$netlist" ] || verdict "FAIL, no netlist given" 1
[ -f "$netlist" ] || verdict "FAIL, no netlist at $netlist" 1
models=$(ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ -n "$models" ] && [ -f "$kit/empty.v" ] || verdict "FAIL, no kit models in $kit" 1
mkdir -p "$work"

# CHAINS
tclsh tests/scan/trace_chains.tcl "$netlist" "$work/chains.args" \
    || verdict "FAIL, chains traced from $netlist are wrong" 1

# SIMULATION NETLIST
# The kit has behavioral models of its RVT cells only, so every cell is
# simulated as its RVT twin, whose function is the same. Scan flops are
# simulated behind the delay in scan_flop.v.
sed -E -e 's/^(\s*)SDFHx([1-4])_ASAP7_75t_(L|R|SL)(\s)/\1scan_flop_x\2\4/' \
    -e 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' \
    "$netlist" > "$work/netlist_sim.v"

# COMPILE
# The kit models' timing sections draw "sorry" notes from Icarus, which are
# kept in the log but are not errors.
if ! iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v \
        "$work/netlist_sim.v" tests/scan/scan_flop.v macros/fakeram_256x64.v macros/fakeram7_64x256.v \
        $models "$kit/empty.v" > "$work/compile.log" 2>&1; then
    grep -v sorry "$work/compile.log" | head -n 10
    verdict "FAIL, compile error, log in $work/compile.log" 1
fi

# SHIFT
timeout "$time_limit" vvp -n "$work/scan.vvp" $(cat "$work/chains.args") > "$work/run.log" 2>&1
status=$?
grep -E '^SCAN chain' "$work/run.log" | head -n 20
if [ $status = 124 ]; then
    verdict "FAIL, time-out after $time_limit s" 1
fi
result=$(grep -E '^SCAN (PASS|FAIL) ' "$work/run.log" | tail -n 1)
case "$result" in
    "SCAN PASS"*) verdict "PASS, 8 chains balanced and flushed, ${result#SCAN PASS }" 0 ;;
    "SCAN FAIL"*) verdict "FAIL, ${result#SCAN FAIL }" 1 ;;
    *) verdict "FAIL, simulation ended without a result (exit $status), log in $work/run.log" 1 ;;
esac
