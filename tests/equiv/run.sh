#!/bin/bash
# Usage: tests/equiv/run.sh [FILE]
# FILE takes the place of rtl/seq_lineq.v as the new version.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
new_file=${1:-rtl/seq_lineq.v}
reference=58ca900
method=${EQUIV_METHOD:-induction}
work=${CHECK_DIR:-build/checks}/equiv-lineq-$method
time_limit=${EQUIV_SECONDS:-1800}
start=$(date +%s)

verdict() {
    echo "equiv-lineq: $1 ($(( $(date +%s) - start )) s)"
    exit "$2"
}

# TOOLS AND INPUTS
for tool in git yosys yosys-abc sby timeout sed; do
    command -v "$tool" > /dev/null || verdict "FAIL, $tool not found" 1
done
[ -f "$new_file" ] || verdict "FAIL, no file $new_file" 1
rm -rf "$work"
mkdir -p "$work"

# BOTH VERSIONS
git show "$reference:rtl/seq_lineq.v" > "$work/lineq_ref.v" 2> "$work/git.log" \
    || verdict "FAIL, cannot read rtl/seq_lineq.v at $reference" 1
sed -E 's/^module seq_lineq\b/module seq_lineq_ref/' -i "$work/lineq_ref.v"
sed -E 's/^module seq_lineq\b/module seq_lineq_new/' "$new_file" > "$work/lineq_new.v"
grep -q '^module seq_lineq_ref\b' "$work/lineq_ref.v" || verdict "FAIL, no module seq_lineq at $reference" 1
grep -q '^module seq_lineq_new\b' "$work/lineq_new.v" || verdict "FAIL, no module seq_lineq in $new_file" 1
echo "equiv-lineq: $new_file against rtl/seq_lineq.v at $reference"

# PROOF BY REGISTER CORRESPONDENCE
# Registers of the same name are matched, and the old pointer is matched to
# each of the nine copies. Every match and every output is then proved from
# the matches one cycle earlier, so the outputs are equal in every cycle
# from any start in which matched registers are equal. Reset sets every
# copy and the old pointer to the same one-hot value.
if [ "$method" = induction ]; then
    echo read_ptr > "$work/blacklist.txt"
    {
        echo "read_verilog lineq_ref.v lineq_new.v"
        echo "proc; opt_clean; flatten; opt_clean"
        echo "equiv_make -blacklist blacklist.txt seq_lineq_ref seq_lineq_new equiv"
        echo "hierarchy -top equiv"
        echo "cd equiv"
        for copy in 0 1 2 3 4 5 6 7 8; do
            echo "equiv_add read_ptr_gold read_ptr_gate[$(( copy * 10 + 9 )):$(( copy * 10 ))]"
        done
        echo "cd .."
        echo "equiv_simple"
        echo "equiv_induct"
        echo "equiv_status -assert"
    } > "$work/lineq.ys"
    (cd "$work" && timeout "$time_limit" yosys -q -l yosys.log lineq.ys > /dev/null 2>&1)
    status=$?
    [ $status = 124 ] && verdict "FAIL, time-out after $time_limit s, log in $work/yosys.log" 1
    summary=$(grep -E 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$work/yosys.log" | tail -n 1)
    [ -n "$summary" ] || verdict "FAIL, no equivalence summary (yosys exit $status), log in $work/yosys.log" 1
    proven=$(echo "$summary" | grep -oE '[0-9]+ are proven' | grep -oE '[0-9]+')
    unproven=$(echo "$summary" | grep -oE '[0-9]+ are unproven' | grep -oE '[0-9]+')
    if [ $status = 0 ] && [ "$unproven" = 0 ] && grep -q 'Equivalence successfully proven' "$work/yosys.log"; then
        verdict "PASS, $proven matched signals and outputs proved by induction on register correspondence" 0
    fi
    grep -E '^ +Unproven' "$work/yosys.log" | head -n 5
    verdict "FAIL, $unproven of $(( proven + unproven )) matched signals unproven, log in $work/yosys.log" 1
fi

# PROOF FROM RESET
# The miter's unbounded proof from reset, without register correspondence.
# It did not finish within 900 s on the committed change.
cat > "$work/lineq.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang lineq_ref.v lineq_new.v lineq_miter.sv --top lineq_miter
prep -top lineq_miter

[files]
lineq_ref.v
lineq_new.v
$root/tests/equiv/lineq_miter.sv
SBY
(cd "$work" && timeout "$time_limit" sby -f lineq.sby > sby.log 2>&1)
status=$?
[ $status = 124 ] && verdict "FAIL, time-out after $time_limit s, proof undecided, log in $work/sby.log" 1

# RESULT
result=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)' "$work/sby.log" | tail -n 1)
case "$result" in
    *"DONE (PASS, rc=0)"*)
        [ $status = 0 ] || verdict "FAIL, sby exit $status after a pass, log in $work/sby.log" 1
        verdict "PASS, outputs equal in every cycle from reset, unbounded proof" 0 ;;
    *"DONE (FAIL"*)
        trace=$(grep -oE 'counterexample trace: \S+' "$work/sby.log" | tail -n 1)
        step=$(grep -oE 'failed assertion .* step [0-9]+' "$work/sby.log" | grep -oE 'step [0-9]+$' | tail -n 1)
        verdict "FAIL, outputs or state invariants differ at ${step:-an unknown step}, ${trace:-no trace} in $work/lineq" 1 ;;
    *)
        grep -iE 'error' "$work/sby.log" | head -n 5
        verdict "FAIL, proof ended without a result (sby exit $status), log in $work/sby.log" 1 ;;
esac
