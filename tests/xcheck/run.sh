#!/bin/bash
# Usage: tests/xcheck/run.sh [FILE ...]
# Each FILE replaces the RTL file of the same name.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=${CHECK_DIR:-build/checks}/xcheck
time_limit=${XCHECK_SECONDS:-120}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$(date +%s)

verdict() {
    echo "xcheck: $1 ($(( $(date +%s) - start )) s)"
    exit "$2"
}

# TOOLS AND MODELS
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || verdict "FAIL, $tool not found" 1
done
# Only the clock gate names a kit cell in the RTL.
icg_model=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$icg_model" ] || verdict "FAIL, no kit model at $icg_model" 1

# SOURCES
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/seq.json) \
    || verdict "FAIL, cannot read designs/seq.json" 1
for replacement in "$@"; do
    [ -f "$replacement" ] || verdict "FAIL, no file $replacement" 1
    name=$(basename "$replacement")
    found=0
    list=""
    for file in $files; do
        if [ "$(basename "$file")" = "$name" ]; then
            file=$replacement
            found=1
        fi
        list="$list $file"
    done
    [ $found = 1 ] || verdict "FAIL, $name is not an RTL file of the design" 1
    files=$list
    echo "xcheck: $name taken from $replacement"
done

# COMPILE
mkdir -p "$work"
# The kit model's timing section draws "sorry" notes from Icarus, which are
# kept in the log but are not errors.
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s seq_xcheck_tb tests/xcheck/seq_xcheck_tb.v \
        $files macros/fakeram_256x64.v macros/fakeram7_64x256.v "$icg_model" > "$work/compile.log" 2>&1; then
    grep -v sorry "$work/compile.log" | head -n 10
    verdict "FAIL, compile error, log in $work/compile.log" 1
fi

# RUN
timeout "$time_limit" vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^XCHECK (in|after)' "$work/run.log" | head -n 20
if [ $status = 124 ]; then
    verdict "FAIL, time-out after $time_limit s" 1
fi
result=$(grep -E '^XCHECK (PASS|FAIL) ' "$work/run.log" | tail -n 1)
case "$result" in
    "XCHECK PASS"*) verdict "PASS, no X or Z on a control output, ${result#XCHECK PASS }" 0 ;;
    "XCHECK FAIL"*) verdict "FAIL, ${result#XCHECK FAIL }" 1 ;;
    *) verdict "FAIL, simulation ended without a result (exit $status), log in $work/run.log" 1 ;;
esac
