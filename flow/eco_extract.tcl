source flow/common.tcl
source flow/parasitics.tcl
load_stage $::env(ECO_SOURCE)

# The ECO's source database, ECO_SOURCE (5_route for the first round,
# 5_3_eco for the second), extracted into ECO_SOURCE.spef.
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, which saves nothing but the SPEF.
rename_instance_nets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(ECO_SOURCE).spef
