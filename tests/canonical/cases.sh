#!/usr/bin/env bash
# Cases of flow/canonical.tcl, the reading of a stage's database again from
# its DEF and route guides. The small layout of tests/cases/canonical is made
# into a database with route guides by tests/canonical/mark.tcl, exported,
# and imported: that must pass. Five bad copies must fail: the exported DEF
# with one instance turned, the exported DEF without the clock leaf's
# non-default rule, the guide listing without its pin flags, the guide
# listing without its via layers (these four must stop on the listing's
# comparison, FLW-0095), and the export without its guide listing.
set -u
cd "$(dirname "$0")/../.."
: "${BUILD_DIR:?}"
dir=$BUILD_DIR/canonical_cases
rm -rf "$dir"
mkdir -p "$dir"
export DESIGN=${DESIGN:-seq} NUM_THREADS=1
openroad_run=(setarch "$(uname -m)" --addr-no-randomize openroad -no_init -no_splash -exit -threads 1)
status=0

if ! env BUILD_DIR="$dir" CANON_SOURCE="$dir/source.odb" "${openroad_run[@]}" tests/canonical/mark.tcl > "$dir/mark.log" 2>&1; then
  tail -n 5 "$dir/mark.log"; echo "canonical-cases: FAIL, the source database was not made"; exit 1
fi
if ! env BUILD_DIR="$dir" CANON_MODE=export CANON_SOURCE="$dir/source.odb" CANON_PREFIX="$dir/good" \
    "${openroad_run[@]}" flow/canonical.tcl > "$dir/export.log" 2>&1; then
  tail -n 5 "$dir/export.log"; echo "canonical-cases: FAIL, the export failed"; exit 1
fi

# import NAME: imports $dir/NAME.{def,guide,keep.txt}, 0 when it passes.
import() {
  env BUILD_DIR="$dir" CANON_MODE=import CANON_PREFIX="$dir/$1" CANON_TARGET="$dir/$1.odb" \
    "${openroad_run[@]}" flow/canonical.tcl > "$dir/$1.log" 2>&1
}

if import good && grep -q 'FLW-0096' "$dir/good.log"; then
  echo "canonical-cases: good copy imported, $(grep -c . "$dir/good.keep.txt") lines equal"
else
  tail -n 5 "$dir/good.log"; echo "canonical-cases: FAIL, the good copy did not import"; status=1
fi

for name in turned no_ndr no_flags no_vias no_guides; do
  cp "$dir/good.keep.txt" "$dir/$name.keep.txt"
  cp "$dir/good.guides.txt" "$dir/$name.guides.txt"
  cp "$dir/good.def" "$dir/$name.def"
done
sed -i 's/^\(    - driver BUFx2_ASAP7_75t_R + PLACED ( 5940 2700 )\) N ;/\1 FS ;/' "$dir/turned.def"
sed -i 's/ + NONDEFAULTRULE NDR_2W_2S//' "$dir/no_ndr.def"
# Guide lines: net layer via_layer x1 y1 x2 y2 congested to_term jumper.
awk '{ $9 = 0; print }' "$dir/good.guides.txt" > "$dir/no_flags.guides.txt"
awk '{ $3 = $2; print }' "$dir/good.guides.txt" > "$dir/no_vias.guides.txt"
rm "$dir/no_guides.guides.txt"
for name in turned no_ndr no_flags no_vias; do
  if cmp -s "$dir/$name.def" "$dir/good.def" && cmp -s "$dir/$name.guides.txt" "$dir/good.guides.txt"; then
    echo "canonical-cases: FAIL, the $name copy was not made"; status=1; continue
  fi
  if import "$name"; then
    echo "canonical-cases: FAIL, the $name copy imported"; status=1
  elif grep -q 'FLW-0095' "$dir/$name.log"; then
    echo "canonical-cases: $name copy failed on the listing, as it must: $(grep -m 1 'FLW-0094' "$dir/$name.log")"
  else
    tail -n 5 "$dir/$name.log"; echo "canonical-cases: FAIL, the $name copy failed otherwise than on the listing"; status=1
  fi
done
if import no_guides; then
  echo "canonical-cases: FAIL, the copy without its guide listing imported"; status=1
else
  echo "canonical-cases: copy without its guide listing failed, as it must"
fi
[ "$status" -eq 0 ] && echo "canonical-cases: PASS"
exit $status
