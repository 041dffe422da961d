source flow/common.tcl
# The global route read again from its DEF and guides (flow/canonical.tcl).
load_stage 5_1_canonical
set ::clock_tree_built 1
read_constraints flow

# DETAILED ROUTE
# The layers are the ones of global routing. The kit has no antenna rules,
# so no diodes are inserted. The router stops after the pass numbered
# ROUTE_LAST_PASS (from 0) if it has not converged before; each of the first
# two passes took most of an hour in runs/07.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_route.drc.rpt \
  -droute_end_iter $::env(ROUTE_LAST_PASS) -verbose 1
save_stage 5_route

# REPORTS
# The timing of the routed wires is reported by the ECO stage, which reads
# it before and after its repairs.
