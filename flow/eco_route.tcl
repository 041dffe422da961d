source flow/common.tcl
set eco_stage $::env(ECO_STAGE)
load_stage ${eco_stage}_placed
set block [ord::get_db_block]

# ECO ROUTE
# Routes the nets that the ECO left without wires, around the wires that it
# kept. The router can stop on a kept net whose pin it finds no access point
# for (DRT-1231); flow/eco_route.sh then lists that pin in ECO_ACCESS_PINS
# and starts again from the legalized database, and here the nets of the
# listed pins lose their wires too, so that they are routed from their pins.
set access_file $::env(ECO_ACCESS_PINS)
set names {}
if {[file exists $access_file]} {
  set handle [open $access_file r]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
}
global_route -start_incremental
set cleared 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::warn FLW 40 "ECO route: no connected pin $name in the database; left out."
    continue
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 41 "ECO route: [llength $names] pins without access listed, $cleared more nets to route again."
global_route -end_incremental -congestion_report_file $report_dir/${eco_stage}_route.congestion.rpt

# A round whose repairs changed no net (every signal net of two or more pins
# still has its wires) and listed no pin saves the database unrouted by the
# router, since a detailed route would visit the whole die for nothing.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
utl::info FLW 42 "ECO route: $unrouted signal nets without wires."
if {$unrouted == 0} {
  save_stage $eco_stage
  exit
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/$eco_stage.drc.rpt \
  -droute_end_iter $::env(ROUTE_LAST_PASS) -verbose 1
save_stage $eco_stage
