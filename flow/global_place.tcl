source flow/common.tcl
load_stage 2_floorplan
read_constraints func

# GLOBAL PLACEMENT
# The timing-driven passes weight nets by slack and keep none of their
# repairs, since repair_design runs on the final placement. The CI run places
# without the timing and routability passes, which change no check that it
# makes, and legalizes so that the floorplan check sees cells on rows.
set quick [expr {[info exists ::env(QUICK_PLACE)] && $::env(QUICK_PLACE) eq "1"}]
if {$quick} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0
}

# SCAN CHAINS
source flow/scan.tcl
scan_stitch $scan_chains 8
global_connect

if {$quick} {
  detailed_placement
}

save_stage 3_1_global_place

# CHECKS
check_constraints
check_supplies $quick
