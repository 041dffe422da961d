source flow/$::env(DESIGN)/setup.tcl
source flow/libraries.tcl
foreach lef [lef_files] {
  read_lef $lef
}
read_db $::env(SOURCE_DB)

# PROBE WIRE
# One M2 segment in the keep-out, which the floorplan check must report.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set net [odb::dbNet_create $block probe_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set x [expr {[$die xMax] - 2 * $dbu}]
set y [expr {[$die yMin] + 3 * $dbu}]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {$x - $dbu}] $y
$encoder addPoint $x $y
$encoder end
write_db $::env(PROBE_DB)
