source flow/common.tcl
load_stage 5_route
set ::clock_tree_built 1
read_constraints func

# FILL
filler_placement [lmap flavor $vt_flavors { string cat FILLER*_ASAP7_75t_$flavor }]
global_connect
check_supplies 1

# VIEWS
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# REPORTS
report_stage_timing 6_final

save_stage 6_final
