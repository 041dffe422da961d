#!/usr/bin/env bash
# Runs every CI step, two groups side by side, and prints one closing tally.
set -u
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
names=()

# STEP RUNNER
# Each step writes its own log; a missing tool or a crash is a failure.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS  $name ($(( $(date +%s) - start )) s)" > "$logs/$name.result"
  else
    echo "FAIL  $name ($(( $(date +%s) - start )) s), see $logs/$name.log" > "$logs/$name.result"
    tail -n 15 "$logs/$name.log" >> "$logs/$name.result"
  fi
}

# FUNCTION GROUP
function_group() {
  step model python3 -m pytest -q model
  step xcheck make xcheck
  step eco-cases tests/eco/cases.sh
  step signoff-function signoff run signoff/seq.toml --only lock,design,bench,coverage,mutants \
    -j 6 --out build/signoff/ci-function
}

# FLOW GROUP
# Synthesis, floorplan and a quick global placement, the floorplan check on
# that database and on its two bad copies, the layout readback and DEF
# reading cases, then the early sign-off of its constraints and taps.
flow_group() {
  step flow make ci-flow NUM_THREADS="$threads"
  step bad-utilization make check-bad-utilization BUILD_DIR=build/seq/ci CHECK_STAGE=3_1_global_place NUM_THREADS="$threads"
  step layout-cases make restore-layout-cases BUILD_DIR=build/seq/ci NUM_THREADS="$threads"
  step canonical-cases make canonical-cases BUILD_DIR=build/seq/ci
  step signoff-early signoff run signoff/seq.toml --early build/seq/ci/3_1_global_place.odb \
    --out build/signoff/ci-early
}

function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait $function_pid $flow_pid

for name in model xcheck eco-cases signoff-function flow bad-utilization layout-cases canonical-cases signoff-early; do
  if [ ! -f "$logs/$name.result" ]; then
    echo "FAIL  $name (no result)"
    failed=$((failed + 1))
    continue
  fi
  cat "$logs/$name.result"
  if grep -q '^PASS' "$logs/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
