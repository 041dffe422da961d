source flow/common.tcl
# SLEW ECO ON THE ROUTED BLOCK
# A third ECO round, after the two timing rounds of flow/eco.tcl. It starts
# from ECO_SOURCE (5_4_eco), extracted by flow/eco_extract.tcl, and saves
# ${ECO_STAGE}_placed for flow/eco_route.sh.
#
# The timing rounds split slow loads too, at their end (flow/eco.tcl); this
# round is kept for a build whose second round's route leaves a slew miss on
# its extracted wires. Its repair is the split of flow/slew_split.tcl alone:
# no setup or hold repair runs, so no other cell is added, resized or moved.
# A net for which no split is defined stops the stage here (FLW 52).
set eco_source $::env(ECO_SOURCE)
set eco_stage $::env(ECO_STAGE)
set margin_pct [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 15}]
set buffer_cell BUFx12f_ASAP7_75t_R
load_stage $eco_source
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow
source flow/parasitics.tcl
source flow/slew_split.tcl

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

rename_instance_nets
estimate_parasitics -placement
read_spef_corners $build_dir/$eco_source.spef
report_stage_timing $eco_stage.before
set states_before [instance_states]
set pins_before [net_pins]

set record [open $report_dir/$eco_stage.slew.txt w]
puts $record "# Slew round on $eco_source (flow/eco_slew.tcl, flow/slew_split.tcl): slew in ps, the worst over the corners."

# The global router follows the changes from here on, so that the new
# buffers' nets and the split nets get guides (as in flow/eco.tcl, where
# the incremental route starts before the repairs).
global_route -start_incremental
set new_buffers [split_slow_loads $record $report_dir/$eco_stage.slew $margin_pct $buffer_cell slew_eco error]

# Legalization of the new buffers alone, as in the timing rounds.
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

record_split_result $record $report_dir/$eco_stage.slew $new_buffers
close $record

# A net loses its wires when its pins changed or one of its cells moved.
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
utl::info FLW 53 "Slew ECO: [dict size $changed_insts] cells added or moved; $rerouted nets to route again."
global_route -end_incremental -congestion_report_file $report_dir/$eco_stage.congestion.rpt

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
report_stage_timing $eco_stage.repaired
save_stage ${eco_stage}_placed
