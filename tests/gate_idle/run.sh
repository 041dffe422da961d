#!/bin/bash
# Usage: tests/gate_idle/run.sh [FILE ...]
# Each FILE replaces the RTL file of the same name.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
work=${CHECK_DIR:-build/checks}/gate_idle
build_limit=${GATE_BUILD_SECONDS:-600}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$(date +%s)

verdict() {
    echo "gate-check: $1 ($(( $(date +%s) - start )) s)"
    exit "$2"
}

# TOOLS AND MODELS
for tool in verilator make python3 timeout; do
    command -v "$tool" > /dev/null || verdict "FAIL, $tool not found" 1
done
icg_model=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$icg_model" ] || verdict "FAIL, no kit model at $icg_model" 1

# DESIGN AND BENCH SETTINGS
mkdir -p "$work"
rm -f "$work"/run_*.log
python3 - designs/seq.json "$work/runs.txt" > "$work/settings.txt" << 'EOF' || verdict "FAIL, cannot read designs/seq.json" 1
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(bench["seconds"])
print(design["clocks"][0]["period_ns"])
with open(sys.argv[2], "w") as runs:
    for arguments in bench["plusargs"]:
        print(arguments, file=runs)
EOF
{ read -r files; read -r bench_files; read -r run_limit; read -r period; } < "$work/settings.txt"
[ -s "$work/runs.txt" ] || verdict "FAIL, designs/seq.json names no bench runs" 1
for test in workload banks stalls random; do
    grep -q -- "+test=$test\b" "$work/runs.txt" || verdict "FAIL, designs/seq.json has no $test run" 1
done

# SOURCES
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
    echo "gate-check: $name taken from $replacement"
done

# BUILD
# The bench compiles to one C++ file of about 14 MB, which takes about ten
# minutes at the default optimization and about one without it; the runs are
# short either way. The kit model's timing checks draw SPECIFYIGN warnings,
# which are kept in the log.
rm -rf "$work/obj"
timeout "$build_limit" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module seq_gate_tb --Mdir "$work/obj" \
    tests/gate_idle/seq_gate_tb.sv $bench_files $files macros/fakeram_256x64.v macros/fakeram7_64x256.v \
    "$icg_model" > "$work/build.log" 2>&1
status=$?
[ $status = 124 ] && verdict "FAIL, build time-out after $build_limit s, log in $work/build.log" 1
if [ $status != 0 ] || [ ! -x "$work/obj/Vseq_gate_tb" ]; then
    grep -E '%Error|error:' "$work/build.log" | head -n 10
    verdict "FAIL, build error, log in $work/build.log" 1
fi

# RUNS
count=0
failed=0
first=""
while read -r arguments; do
    count=$((count + 1))
    log=$work/run_$count.log
    # Unquoted, so that each plusarg is an argument of its own.
    timeout "$run_limit" "$work/obj/Vseq_gate_tb" $arguments +period_ns="$period" < /dev/null > "$log" 2>&1
    status=$?
    bench_result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    gate_result=$(grep -E '^GATE (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status = 124 ]; then
        reason="time-out after $run_limit s"
    elif [ -z "$gate_result" ]; then
        reason="run ended without a gate result (exit $status)"
    elif [ "${gate_result#GATE FAIL}" != "$gate_result" ]; then
        reason=${gate_result#GATE FAIL }
    elif [ "$bench_result" != "BENCH PASS" ]; then
        reason="bench failed, so the gates were not judged on a correct run"
    elif [ $status != 0 ]; then
        reason="exit $status"
    else
        reason=""
    fi
    if [ -z "$reason" ]; then
        echo "gate-check: $arguments: ${gate_result#GATE }"
    else
        failed=$((failed + 1))
        [ -z "$first" ] && first="$arguments: $reason"
        echo "gate-check: $arguments: FAIL, $reason, log in $log"
        grep -E '^(GATE edge|FAIL edge)' "$log" | head -n 3
    fi
done < "$work/runs.txt"

if [ $failed != 0 ]; then
    verdict "FAIL, $failed of $count runs, first $first" 1
fi
verdict "PASS, $count runs, no address unit clock gate open without a step or a load" 0
