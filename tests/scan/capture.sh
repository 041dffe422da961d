#!/bin/bash
# Usage: tests/scan/capture.sh NETLIST

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
netlist=${1:-}
work=${CHECK_DIR:-build/checks}/scan_capture/$(basename "${netlist:-none}" .v)
time_limit=${CAPTURE_SECONDS:-3600}
patterns=${CAPTURE_PATTERNS:-4}
seed=${CAPTURE_SEED:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$(date +%s)

verdict() {
    echo "scan-capture: $1 ($(( $(date +%s) - start )) s)"
    exit "$2"
}

# TOOLS AND INPUTS
for tool in tclsh iverilog vvp timeout sed awk; do
    command -v "$tool" > /dev/null || verdict "FAIL, $tool not found" 1
done
[ -n "$netlist" ] || verdict "FAIL, no netlist given" 1
[ -f "$netlist" ] || verdict "FAIL, no netlist at $netlist" 1
models=$(ls "$kit"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null)
[ -n "$models" ] && [ -f "$kit/empty.v" ] || verdict "FAIL, no kit models in $kit" 1
rm -rf "$work"
mkdir -p "$work"

# CHAINS AND CELL MAP
tclsh tests/scan/trace_chains.tcl "$netlist" "$work/chains.args" "$work/cells.map" \
    || verdict "FAIL, chains traced from $netlist are wrong" 1
share_status=0
tclsh tests/scan/capture_map.tcl "$work/cells.map" "$work/capture_map.vh" || share_status=1
[ -f "$work/capture_map.vh" ] || verdict "FAIL, no bench map written" 1
flops=$(awk '$1 == "flop"' "$work/cells.map" | wc -l)
gates=$(awk '$1 == "icg"' "$work/cells.map" | wc -l)

# SIMULATION NETLIST
# As in the shift check, every cell is simulated as its RVT twin and scan
# flops sit behind the delay in scan_flop.v. Fillers and taps are dropped,
# since they have no function and take most of the load time.
sed -E -e '/^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\);$/d' \
    -e 's/^(\s*)SDFHx([1-4])_ASAP7_75t_(L|R|SL)(\s)/\1scan_flop_x\2\4/' \
    -e 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' \
    "$netlist" > "$work/netlist_sim.v"

# COMPILE
# Besides the kit's timing notes, Icarus warns that each force in the bench
# map reads its value once, which is what the bench relies on.
if ! iverilog -g2012 -o "$work/capture.vvp" -s scan_capture_tb -I "$work" \
        -Pscan_capture_tb.FLOPS="$flops" -Pscan_capture_tb.GATES="$gates" \
        tests/scan/capture_tb.v "$work/netlist_sim.v" tests/scan/scan_flop.v \
        macros/fakeram_256x64.v macros/fakeram7_64x256.v \
        $models "$kit/empty.v" > "$work/compile.log" 2>&1; then
    grep -v sorry "$work/compile.log" | head -n 10
    verdict "FAIL, compile error, log in $work/compile.log" 1
fi

# CAPTURE
timeout "$time_limit" vvp -n "$work/capture.vvp" $(cat "$work/chains.args") \
    +patterns="$patterns" +seed="$seed" > "$work/run.log" 2>&1
status=$?

# Mismatches are reported by chain and position; the map names the flop.
awk 'NR == FNR { if ($1 == "flop") name[$2 " " $3] = $5; next }
     /^CAPTURE mismatch/ { key = $6 " " $8; sub(":", "", key); print $0 "  " name[key]; next }
     /^CAPTURE (pattern|gate|gates)/ { print }' "$work/cells.map" "$work/run.log"
if [ $status = 124 ]; then
    verdict "FAIL, time-out after $time_limit s" 1
fi
result=$(grep -E '^CAPTURE (PASS|FAIL) ' "$work/run.log" | tail -n 1)
case "$result" in
    "CAPTURE PASS"*)
        [ $share_status = 0 ] || verdict "FAIL, flops off the chains, ${result#CAPTURE PASS }" 1
        verdict "PASS, ${result#CAPTURE PASS }" 0 ;;
    "CAPTURE FAIL"*) verdict "FAIL, ${result#CAPTURE FAIL }" 1 ;;
    *) verdict "FAIL, simulation ended without a result (exit $status), log in $work/run.log" 1 ;;
esac
