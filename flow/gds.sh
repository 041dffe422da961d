#!/usr/bin/env bash
# Streams the final database's DEF to GDS with KLayout: the platform's
# technology file with this block's LEFs, the cells' GDS of every flavor, and
# the platform's own merge script, which keeps each cell as an instance. The
# SRAM macros have no layout in the kit and stay empty cells (black boxes).
set -euo pipefail
: "${BUILD_DIR:?}" "${FLOW_HOME:?}" "${DESIGN:?}"
out=$BUILD_DIR/gds
mkdir -p "$out"
platform=$FLOW_HOME/platforms/asap7

# The LEFs and flavors come from the block's own settings.
read -r -a lefs <<< "$(tclsh <<TCL
set ::env(FLOW_HOME) $FLOW_HOME
source flow/$DESIGN/setup.tcl
source flow/libraries.tcl
puts [join [lef_files] " "]
TCL
)"
read -r -a flavors <<< "$(tclsh <<TCL
source flow/$DESIGN/setup.tcl
puts [join \$vt_flavors " "]
TCL
)"
top=$(tclsh <<TCL
source flow/$DESIGN/setup.tcl
puts \$top
TCL
)
cell_gds=()
for flavor in "${flavors[@]}"; do
  cell_gds+=("$platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds")
done
for file in "${lefs[@]}" "${cell_gds[@]}" "$BUILD_DIR/6_final.def"; do
  [ -f "$file" ] || { echo "gds: missing $file"; exit 1; }
done

# The technology file names its LEFs relative to the DEF's folder.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$out/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$BUILD_DIR"

rm -f "$BUILD_DIR/6_final.gds"
env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$top" \
  -rd in_def="$BUILD_DIR/6_final.def" \
  -rd in_files="${cell_gds[*]}" \
  -rd seal_file="" \
  -rd out_file="$BUILD_DIR/6_final.gds" \
  -rd tech_file="$out/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
[ -s "$BUILD_DIR/6_final.gds" ] || { echo "gds: no GDS written"; exit 1; }
