#!/usr/bin/env bash
# Usage: flow/build_record.sh [BUILD_DIR]
# With DEF_HASH=1 each stage's database is also written as a DEF (by
# flow/layout_def.tcl, into a scratch folder) and the DEF's hash printed
# beside the database's. The database also holds the order of the pins on
# each net and of other internal lists, which the DEF does not show; runs
# of the tree stage from different folders and environments gave
# databases that differ only in that order (runs/32), so the DEF's hash is
# the layout's and the database's hash is the stricter one.
set -u
build=${1:-build/seq}
def_hash=${DEF_HASH:-0}
scratch=
if [ "$def_hash" = 1 ]; then
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
fi

# A stage's line: hash of its database, the summary's worst slacks and, for a
# routed stage, the violations after each pass, wire length and vias.
route_figures() {
  local log=$1
  printf '  violations'
  grep -h 'Number of violations = ' "$log" | sed 's/.*= *\([0-9]*\).*/\1/' | tr '\n' ' ' | sed 's/^/ /;s/ $//'
  grep -h 'Total wire length = ' "$log" | tail -n 1 | sed 's/.*= *\([0-9.]*\).*/  wire \1 um/' | tr -d '\n'
  grep -h 'Total number of vias = ' "$log" | tail -n 1 | sed 's/.*= *\([0-9]*\).*/  vias \1/' | tr -d '\n'
}

status=0
for stage in 1_synth 2_floorplan 3_1_global_place 3_place 4_cts 5_1_global_route 5_1_canonical 5_route 5_3_eco 5_4_eco 5_5_eco 5_6_eco 5_7_eco 6_final; do
  file=$build/$stage.odb
  [ "$stage" = 1_synth ] && file=$build/1_synth.v
  if [ ! -f "$file" ]; then
    printf '%-18s not built\n' "$stage"
    continue
  fi
  printf '%-18s %s' "$stage" "$(sha256sum "$file" | cut -c 1-16)"
  if [ "$def_hash" = 1 ] && [ "$stage" != 1_synth ]; then
    if env DESIGN=${DESIGN:-seq} NUM_THREADS=1 BUILD_DIR="$build" LAYOUT_MODE=write LAYOUT_STAGE=$stage \
      LAYOUT_DEF="$scratch/$stage.def" setarch "$(uname -m)" --addr-no-randomize \
      openroad -no_init -no_splash -exit -threads 1 flow/layout_def.tcl > "$scratch/$stage.log" 2>&1 \
      && [ -s "$scratch/$stage.def" ]; then
      printf '  def %s' "$(sha256sum "$scratch/$stage.def" | cut -c 1-16)"
    else
      printf '  def FAILED'
      status=1
    fi
    rm -f "$scratch/$stage.def"
  fi
  summary=$build/reports/$stage.summary.txt
  [ -f "$summary" ] && awk '$1 ~ /^(setup_wns_slow_ps|hold_wns_slow_ps|hold_wns_fast_ps)$/ { printf "  %s %s", $1, $2 }' "$summary"
  case $stage in
    5_route)
      route_figures "$build/logs/5_route.log" ;;
    5_3_eco|5_4_eco|5_5_eco|5_6_eco)
      log=$(ls "$build"/logs/${stage}_route_*.log 2>/dev/null | sort | tail -n 1)
      if [ -n "$log" ]; then
        route_figures "$log"
      else
        printf '  no route log'
        status=1
      fi ;;
  esac
  echo
done
exit $status
