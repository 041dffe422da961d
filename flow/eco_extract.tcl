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

# GLOBAL ROUTES FOR THE REPAIRS
# On a routed block repair_timing sets the parasitics source to the detailed
# routing, and the resizer then builds the tree of each net that it
# rebuffers from the global router's route of that net (flow/eco.tcl). The
# global router routes no net that has wires, so the block is routed
# globally here once more without them, with the layers and adjustments of
# the global route stage (flow/global_route.tcl), and the routes are written
# as segments for the repair session (ECO_SOURCE.segments). These routes
# shape the repairs' trees and nothing else, so congestion is allowed and
# reported (ECO_STAGE.repair_routes.rpt); the database is not saved.
if {[info exists ::env(ECO_ROUTES)]} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.5
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/$::env(ECO_STAGE).repair_routes.rpt
  grt::write_segments $build_dir/$::env(ECO_SOURCE).segments
}
