source flow/common.tcl
load_stage 3_1_global_place
read_constraints flow
source flow/$design/repair.tcl

# REPAIR
# Every port gets a buffer of its own, the scan ports too now that the
# chains are stitched. repair_design strings the loads of wide selects along
# chains of slew buffers, about 1 ns on the line queue's window, and
# repair_timing takes them apart again. What fails after it is the RTL's own
# depth.
buffer_ports
estimate_parasitics -placement
repair_design {*}$repair_design_limits
repair_timing -setup -repair_tns 100
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 1

# REPORTS
estimate_parasitics -placement
report_stage_timing 3_place
source flow/$design/regions.tcl
report_regions $report_dir/3_place.regions.txt

save_stage 3_place
