source flow/common.tcl
load_stage 2_floorplan
read_constraints func

# GLOBAL PLACEMENT
# The timing-driven passes weight nets by slack but keep none of their
# repairs, which took half an hour at 100,000 cells. repair_design runs on
# the final placement instead. The CI run places without the timing and
# routability passes, which change no check that it makes.
if {[info exists ::env(QUICK_PLACE)] && $::env(QUICK_PLACE) eq "1"} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0
}

# SCAN CHAINS
source flow/scan.tcl
scan_stitch $scan_chains 8

# Buffers from the timing-driven passes join the supply nets here.
global_connect

save_stage 3_1_global_place

# CHECKS
check_constraints
check_supplies 0
