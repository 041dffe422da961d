source flow/common.tcl
load_stage 5_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow
source flow/$design/repair.tcl

# TIMING ECO ON THE ROUTED BLOCK
# Timing after detailed routing is read from the routed wires, extracted
# with the kit's rules and read once for each corner. The repairs then fix
# slew, setup and hold; only the cells that they add, resize or move are
# legalized, and only the nets whose pins changed lose their wires and are
# routed again.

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
rename_instance_nets
read_spef_corners $build_dir/5_route.spef
report_stage_timing 5_3_eco.before
set states_before [instance_states]
set pins_before [net_pins]

# The cells that were placed before the ECO keep their place; only new and
# resized cells are legalized around them.
global_route -start_incremental
# Slew is repaired again after the setup repair, whose clones and resized
# drivers left 61 pins over the limit in a trial on the routed database of
# runs/07 (runs/09).
repair_design {*}$repair_design_limits
repair_timing -setup -repair_tns 100
repair_design {*}$repair_design_limits
repair_timing -hold -hold_margin 5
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
# resized or moved.
set states_after [instance_states]
set changed_insts [dict create]
dict for {name state} $states_after {
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
    dict set changed_insts $name 1
  }
}
set rerouted 0
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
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
utl::info FLW 20 "ECO: [dict size $changed_insts] cells added, resized or moved; $rerouted nets to route again."
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco.congestion.rpt

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_3_eco.drc.rpt \
  -droute_end_iter $::env(ROUTE_LAST_PASS) -verbose 1
save_stage 5_3_eco
