# SLEW SPLIT ON ROUTED WIRES
# Sourced by flow/eco.tcl, at the end of each timing round, and by
# flow/eco_slew.tcl, the separate slew round. The session has the routed
# database loaded, the extracted parasitics read for each corner, and the
# incremental global route started.
#
# Why: repair_design rebuffers a net from its Steiner estimate, so a net
# whose routed wire is slow while its estimate is not is found and left as
# it is. In the first release attempt (runs/26) the 77-load net of the
# start_valid buffer wire29948 reached 340.4 ps at its far loads at FF
# against 320 ps, on a span of about 28 by 25 um, while its driver's own
# slew was 13.8 ps: the time was in the routed wire. The second timing
# round's repair_design had reported that net as a violation and inserted
# nothing on it.
#
# The repair is direct. For each net with a load over its limit at any
# corner, the loads whose slew is above the target (the limit less
# margin_pct percent) move to one new buffer placed at their centroid, which
# the net's driver then drives in their place. Nets whose pins a repair of
# the same session changed are timed on the placement estimate, all others
# on their extracted wires.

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
    utl::error FLW 50 "Slew split: unparsed line in $file: $line"
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $found]} {
    utl::error FLW 51 "Slew split: the timer counts $count slew violations, $file lists [llength $found]."
  }
  return $found
}

# The centre of a load pin's cell in um. The cell is taken from the timer's
# object, not looked up by name: the timer's names and the database's differ
# in how they escape brackets, and a trial on the clock tree database found
# no database instance for such a name.
proc slew_split_location_um {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Splits the slow loads of every net over its slew limit. record is an open
# channel for the record, report_base the path of the before and after
# reports without their ending, prefix the new buffers' name prefix.
# A net whose slow loads are fewer than two, or all of its loads, has no
# split defined here: with undefined "error" that stops the stage (the slew
# round), with "warn" the net is written to the record and left to the
# timing repair of the next round and to the final stage's slew count (the
# timing rounds, which must not lose their route for it). Returns the new
# buffers' names.
proc split_slow_loads {record report_base margin_pct buffer_cell prefix undefined} {
  set violators [slew_violators $report_base.before.rpt]
  set limits [dict create]
  foreach item $violators {
    lassign $item pin_name limit slew
    set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    if {![dict exists $limits $net] || $limit < [dict get $limits $net]} {
      dict set limits $net $limit
    }
  }
  puts $record "before: [llength $violators] pins over their limit on [dict size $limits] nets"
  puts $record "target: the limit less $margin_pct%; slow loads move to a new $buffer_cell at their centroid"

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
        lassign [slew_split_location_um $pin] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
    }
    if {[llength $moved] < 2 || [llength $moved] == [llength $loads]} {
      set message "net $net_name has [llength $moved] of [llength $loads] loads above [format %.1f $target] ps; no split of its loads is defined for that"
      if {$undefined eq "error"} {
        utl::error FLW 52 "Slew split: $message."
      }
      utl::warn FLW 54 "Slew split: $message; left as it is."
      puts $record "net $net_name: left as it is, $message"
      continue
    }
    set x [format %.3f [expr {$xs / [llength $moved]}]]
    set y [format %.3f [expr {$ys / [llength $moved]}]]
    # The names given are prefixes: the resizer appends a number to make
    # them unique, and returns the new instance.
    set buffer [insert_buffer -net $net -load_pins $moved -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
    set name [get_full_name $buffer]
    lappend new_buffers $name
    puts $record "net $net_name driver [get_full_name $driver] limit $limit target [format %.1f $target]: [llength $moved] of [llength $loads] loads moved to $name at ($x, $y) um"
    incr index
  }
  return $new_buffers
}

# The slews after the split, with the placement estimate on the changed
# nets, and the worst load slew of each new buffer's input and output nets.
proc record_split_result {record report_base new_buffers} {
  set after [slew_violators $report_base.after.rpt]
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
}
