source flow/common.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints func

# GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $report_dir/5_route.congestion.rpt

# REPAIR
# Repairs after global routing are routed incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 10 -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
global_route -end_incremental
save_stage 5_1_global_route

# DETAILED ROUTE
# The layers are the ones set for global routing.
detailed_route -output_drc $report_dir/5_route.drc.rpt -droute_end_iter 64 -verbose 1

save_stage 5_route
