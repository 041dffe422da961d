source flow/common.tcl
# ECO_SOURCE is the routed database that a round starts from and ECO_STAGE
# the name that it saves: 5_route and 5_3_eco in the first round, 5_3_eco
# and 5_4_eco in the second (Makefile).
set eco_source $::env(ECO_SOURCE)
set eco_stage $::env(ECO_STAGE)
load_stage $eco_source
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow

# TIMING ECO ON THE ROUTED BLOCK
# Timing after detailed routing is read from the routed wires, extracted
# with the kit's rules and read once for each corner. The repairs then fix
# slew, setup and hold; only the cells that they add, resize or move are
# legalized, and only the nets whose pins changed lose their wires and are
# routed again. At the end of each round, slow loads on routed wires are
# split off to a buffer of their own.

source flow/parasitics.tcl

# One word for each instance (master and place) and for each net (its pins),
# to find what the repairs changed.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The routed wires' parasitics come from flow/eco_extract.tcl, since an
# extraction in this session would drop the router's patches ahead of the
# detailed route below. In run 10 that route found 1.1 million violations
# a third of the way through its first pass (runs/10-second-route.rst).
#
# The nets that the repairs add or change have no extracted parasitics. They
# get the placement estimate, which is made for every net first and then
# replaced by the SPEF wherever the SPEF has the net. Without an estimate
# the repairs timed them with wire-load models (EST-0027): in run 17's first
# attempt a new slew buffer drove 77 loads through 76 fF of routed wire and
# put 171 ps on the bank write data, read as met during the repair.
rename_instance_nets
estimate_parasitics -placement
read_spef_corners $build_dir/$eco_source.spef
report_stage_timing $eco_stage.before
set states_before [instance_states]
set pins_before [net_pins]

# CLOCK SKEW TRIM
# The routed tree spread its register clock pins over 77.8 ps at SS against
# the tree stage's window of 40 ps on the estimate (runs/29). Its leaves are
# trimmed here by flavor on the extracted wires, ahead of the repairs, which
# then time the new arrivals. A slower leaf keeps its clock slew within 45
# ps at SS, below the sign-off's 60 ps.
source flow/clock.tcl
report_clock_arrivals $eco_stage.before
trim_clock_skew 30 45 4 {
  estimate_parasitics -placement
  read_spef_corners $build_dir/$eco_source.spef
}
report_clock_arrivals $eco_stage.trimmed

# GLOBAL ROUTES FOR THE REPAIRS
# On a routed block repair_timing sets the parasitics source to the detailed
# routing, and from then on the resizer builds the tree of each net that it
# rebuffers from the global router's route of that net, in repair_design too.
# A new session's global router holds the routes of the nets that it routes
# itself and no other, so such a tree held only the loads in the driver's
# own routing cell: a net with none was left as it was (RSZ-0075), and a net
# with some stopped the round (RSZ-0074, one load of eight in run 34's third
# round). Routes read back from the guides (grt::have_routes) stopped it as
# well, on a net whose 5 loads of 28 lay off its guides' route, since after
# the detailed route the pins' grid places follow their access points; and
# the global router routes no net that has wires (runs/35). The routes are
# therefore those of a global route of the block without its wires, made in
# the extraction session (flow/eco_extract.tcl). Reading them fails on a net
# whose segments are not connected or miss a pin (GRT-0262, GRT-0263).
#
# At the end of the round the global router writes the guides of every net
# that it holds a route for, so the guides of each net that keeps its wires
# are listed here and put back afterwards: its guides stay those of the
# route that its wires follow.
proc guide_table {block} {
  set table [dict create]
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides] > 0} {
      dict set table [$net getName] $guides
    }
  }
  return $table
}
set guides_before [guide_table $block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
grt::read_segments $build_dir/$eco_source.segments

# The cells that were placed before the ECO keep their place; only new and
# resized cells are legalized around them.
global_route -start_incremental
# The placement's length limit is left out here: on routed wires it found
# 2,193 wires over 50 um at global routing and buffered them all (runs/15),
# where the ECO is to touch only what misses. Slew keeps its margin, and is
# repaired again after the setup repair, whose clones and resized drivers
# left 61 pins over the limit in a trial on the routed database of runs/07
# (runs/09). Hold keeps the margin of the repair after the tree. Setup
# keeps 10 ps, for the estimate on the changed nets and for the wires that
# the router moves around them.
set eco_repair_limits {-slew_margin 15}
repair_design {*}$eco_repair_limits
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_design {*}$eco_repair_limits
repair_timing -hold -hold_margin $hold_margin

# Slow loads on routed wires, which repair_design leaves as they are, move to
# a buffer of their own (flow/slew_split.tcl), after the repairs so that the
# nets that the repairs left untouched are read on their extracted wires. A
# net without a defined split is recorded and left to the next round and to
# the final stage's slew count. After a split, setup and hold are repaired
# again with the same margins, with the new buffers held as they are so that
# the setup repair cannot take them out again; they are free again for the
# next round.
source flow/slew_split.tcl
set split_record [open $report_dir/$eco_stage.slew.txt w]
puts $split_record "# Slew split at the end of the timing round $eco_stage on $eco_source (flow/eco.tcl, flow/slew_split.tcl): slew in ps, the worst over the corners."
set split_buffers [split_slow_loads $split_record $report_dir/$eco_stage.slew 15 BUFx12f_ASAP7_75t_R slew_split warn]
if {[llength $split_buffers] > 0} {
  set_dont_touch [get_cells $split_buffers]
  repair_timing -setup -repair_tns 100 -setup_margin 10
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_touch [get_cells $split_buffers]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $states_before $name]
      && [lindex [dict get $states_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# A net loses its wires when its pins changed or one of its cells was
# resized or moved. A cell that only changed flavor in place keeps them,
# since the flavors share footprint and pins.
set states_after [instance_states]
set changed_insts [dict create]
set flavor_only [dict create]
dict for {name state} $states_after {
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
    dict set changed_insts $name 1
    if {[dict exists $states_before $name]} {
      set before [dict get $states_before $name]
      regsub {_ASAP7_75t_(L|R|SL)$} [lindex $before 0] {} stem_before
      regsub {_ASAP7_75t_(L|R|SL)$} [lindex $state 0] {} stem_after
      if {$stem_before eq $stem_after && [lrange $before 1 end] eq [lrange $state 1 end]} {
        dict set flavor_only $name 1
      }
    }
  }
}
set rerouted 0
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed_insts $inst_name] && ![dict exists $flavor_only $inst_name]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# The resizer takes the wires off the nets that it changes on a routed
# block, so the nets to route are counted as the route stage counts them.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
utl::info FLW 20 "ECO: [dict size $changed_insts] cells added, resized or moved, [dict size $flavor_only] of them only in flavor; $rerouted nets lose their wires here; $unrouted signal nets without wires to route."
global_route -end_incremental -congestion_report_file $report_dir/$eco_stage.congestion.rpt

# The guides of every net that keeps its wires are put back as they were.
set guides_restored 0
dict for {name guides} $guides_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach line $guides {
    lassign $line layer via x1 y1 x2 y2 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  incr guides_restored
}
utl::info FLW 102 "ECO: guides of $guides_restored nets with their wires put back as they were."

# The changed cells, for the record, and the repaired and legalized
# database, from which flow/eco_route.sh routes.
set handle [open $report_dir/$eco_stage.changed.txt w]
foreach name [lsort [dict keys $changed_insts]] {
  set inst [$block findInst $name]
  puts $handle "$name [[$inst getMaster] getName] [expr {[dict exists $states_before $name] ? "changed" : "added"}]"
}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    puts $handle "$name [lindex $state 0] removed"
  }
}
close $handle
record_split_result $split_record $report_dir/$eco_stage.slew $split_buffers
close $split_record
report_stage_timing $eco_stage.repaired
save_stage ${eco_stage}_placed
