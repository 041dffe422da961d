source flow/common.tcl
source flow/parasitics.tcl
load_stage 5_route

# Extraction drops the router's patches from the database, so it runs in a
# session of its own, which saves nothing but the SPEF.
rename_instance_nets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
