source flow/common.tcl
# SLEW ECO ON THE ROUTED BLOCK
# A third ECO round, after the two timing rounds of flow/eco.tcl. It starts
# from ECO_SOURCE (5_4_eco), extracted by flow/eco_extract.tcl, and saves
# ${ECO_STAGE}_placed for flow/eco_route.sh.
#
# Why a round of its own: repair_design rebuffers a net from its Steiner
# estimate, so a net whose routed wire is slow while its estimate is not is
# found and left as it is. In the build from an empty folder (runs/26) the
# 77-load net of the start_valid buffer wire29948 reached 340.4 ps at its
# far loads at FF against 320 ps, on a span of about 28 by 25 um, while its
# driver's own slew was 13.8 ps: the time is in the routed wire. The second
# timing round's repair_design reported that net as a violation and inserted
# nothing on it (logs/5_4_eco.log, "Found 1 slew violations" after the setup
# repair).
#
# The repair here is direct. For each net with a load over its limit at any
# corner, the loads whose extracted slew is above the target (the limit
# less ECO_SLEW_MARGIN percent, 15 as in the timing rounds) move to one new
# buffer placed at their centroid, which the net's driver then drives in
# their place. Nothing else changes: no setup or hold repair runs, so no
# other cell is added, resized or moved.
set eco_source $::env(ECO_SOURCE)
set eco_stage $::env(ECO_STAGE)
set margin_pct [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 15}]
set buffer_cell BUFx12f_ASAP7_75t_R
load_stage $eco_source
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints flow
source flow/parasitics.tcl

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

# Pins over their slew limit at any corner, from report_check_types, as
# {pin limit slew} in the SDC's unit (ps). A line of the report's table that
# is not understood stops the stage, and so does a report without its table
# when the timer says that there are violations.
proc slew_violators {file} {
  report_check_types -max_slew -violators -digits 2 > $file
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set found {}
  set in_table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line]} {
      continue
    }
    if {[string match "---*" $line]} {
      set in_table 1
      continue
    }
    if {$in_table && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend found [list $pin $limit $slew]
      continue
    }
    utl::error FLW 50 "Slew ECO: unparsed line in $file: $line"
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $found]} {
    utl::error FLW 51 "Slew ECO: the timer counts $count slew violations, $file lists [llength $found]."
  }
  return $found
}

proc location_um {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

rename_instance_nets
estimate_parasitics -placement
read_spef_corners $build_dir/$eco_source.spef
report_stage_timing $eco_stage.before
set states_before [instance_states]
set pins_before [net_pins]

set record [open $report_dir/$eco_stage.slew.txt w]
puts $record "# Slew ECO of $eco_source (flow/eco_slew.tcl): slew in ps, the worst over the corners."
puts $record "# Loads above the limit less $margin_pct% move to a new $buffer_cell at their centroid."

# The nets of the violating pins, each with its limit.
set violators [slew_violators $report_dir/$eco_stage.slew_before.rpt]
set limits [dict create]
foreach item $violators {
  lassign $item pin_name limit slew
  set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  if {![dict exists $limits $net] || $limit < [dict get $limits $net]} {
    dict set limits $net $limit
  }
}
puts $record "before: [llength $violators] pins over their limit on [dict size $limits] nets"

# The global router follows the changes from here on, so that the new
# buffers' nets and the split nets get guides (as in flow/eco.tcl, where
# the incremental route starts before the repairs).
global_route -start_incremental
set index 0
set new_buffers {}
dict for {net_name limit} $limits {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set target [expr {$limit * (100.0 - $margin_pct) / 100.0}]
  set moved {}
  set xs 0.0
  set ys 0.0
  set loads [get_pins -of_objects $net -filter "direction==input"]
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew > $target} {
      lappend moved $pin
      lassign [location_um [get_full_name [get_cells -of_objects $pin]]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
  }
  if {[llength $moved] < 2 || [llength $moved] == [llength $loads]} {
    utl::error FLW 52 "Slew ECO: net $net_name has [llength $moved] of [llength $loads] loads above $target ps; no split of its loads is defined for that."
  }
  set x [format %.3f [expr {$xs / [llength $moved]}]]
  set y [format %.3f [expr {$ys / [llength $moved]}]]
  # The names given are prefixes: the resizer appends a number to make
  # them unique, and returns the new instance.
  set buffer [insert_buffer -net $net -load_pins $moved -buffer_cell $buffer_cell \
    -location [list $x $y] -buffer_name slew_eco_$index -net_name slew_eco_${index}_net]
  set name [get_full_name $buffer]
  lappend new_buffers $name
  puts $record "net $net_name driver [get_full_name $driver] limit $limit target [format %.1f $target]: [llength $moved] of [llength $loads] loads moved to $name at ($x, $y) um"
  incr index
}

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

# The slews and timing after the split, with the placement estimate on the
# changed nets (the resizer estimates each net whose pins it changed) and the
# extraction elsewhere.
set after [slew_violators $report_dir/$eco_stage.slew_after.rpt]
puts $record "after: [llength $after] pins over their limit (estimate on the changed nets)"
foreach name $new_buffers {
  foreach net_name [list [get_full_name [get_nets -of_objects [get_pins $name/A]]] \
                         [get_full_name [get_nets -of_objects [get_pins $name/Y]]]] {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts $record "net $net_name: worst load slew [format %.1f $worst] ps"
  }
}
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
