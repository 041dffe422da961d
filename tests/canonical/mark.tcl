# Makes the source database of the canonical-reading cases: the small layout
# of tests/cases/canonical/source.def over the kit's LEFs, routed globally so
# that it has route guides, with what a DEF does not carry set as the flow
# sets it: a spare held FIRM and dont_touch, a dont_touch tie net and the
# stored starting utilization.
source flow/common.tcl
foreach lef [lef_files] {
  read_lef $lef
}
read_def tests/cases/canonical/source.def
source $::platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set spare [$block findInst spare_0_inv]
set tie [odb::dbNet_create $block spare_0_tie]
[$spare findITerm A] connect $tie
$spare setPlacementStatus FIRM
$spare setDoNotTouch 1
$tie setDoNotTouch 1
odb::dbDoubleProperty_create $block start_utilization_percent 51.7
set_routing_layers -signal M2-M7
global_route
write_db $::env(CANON_SOURCE)
