source flow/common.tcl
load_stage 3_1_global_place
read_constraints func

# REPAIR
estimate_parasitics -placement
repair_design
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
