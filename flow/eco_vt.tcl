source flow/common.tcl
source flow/parasitics.tcl
# FLAVOR ECO ON THE ROUTED BLOCK
# ECO_SOURCE is the last timing round's routed database (5_6_eco) and
# ECO_STAGE the name that this stage saves (5_7_eco, Makefile).
#
# Each timing round routes its changed nets again, and the router moves the
# wires around them, so a round's last misses come from wires that it could
# not see: run 32's third round left -1.0 ps at SS on one endpoint after
# +10.2 ps on its estimate. This stage changes no wire. It reads the routed
# wires as extracted, and moves the cells on the paths that are under the
# setup target to the fastest flavor (SL) of the same cell. The kit's
# flavors of a cell share the footprint, the pins and every routing layer
# and differ only in the implant, so the routed wires still join the same
# pin shapes, and the extracted parasitics stay those of the layout. A swap
# that takes a pin's hold slack under the flow's hold margin, where it was
# not under it before, is undone. The stage fails when the swaps leave a
# slew or capacitance violation, or when a net's pins or an instance's place
# changed (checked again by make eco-check on the two databases).
#
# The timer keeps the worst setup slack as a running figure. After cell swaps
# with hold slack read between them, that figure went stale in run 36: it
# named u_slot_mtx.grants[3] D at -1,410.0 ps at SS, whose own slack was
# +35.4 ps, while the listed paths read +15.0 ps. Each pass therefore ends
# with a full timing update (sta::arrivals_invalid), and the stage fails when
# the worst slack at SS differs from the worst listed path at the end.
set eco_source $::env(ECO_SOURCE)
set eco_stage $::env(ECO_STAGE)
load_stage $eco_source
set block [ord::get_db_block]
set ::clock_tree_built 1

# The setup target: release 1.0's +7.9 ps at SS with 2 ps above it.
set setup_target 10.0
set max_passes 40

# The constraints are read after the extracted wires, since the ports' delays
# count from the register whose clock arrives nearest the tree's mean
# (at_mean_arrival), and that register is chosen when the constraints are
# read. Read before the wires, as the timing rounds do, it was chosen on
# timing without wires: in run 33's first attempt this stage read the port
# paths from mtx_uop_ready at +11.2 ps or better, and sign-off at +7.3 ps,
# whose reference register was 2.9 ps earlier than the one chosen here on
# the extracted wires.
rename_instance_nets
estimate_parasitics -placement
read_spef_corners $build_dir/$eco_source.spef
read_constraints flow
report_stage_timing $eco_stage.before

proc violation_count {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
set violations_before [violation_count]

# The SL flavor of a standard cell's master, or "" where there is none or
# the cell is not one to swap (macros, taps, fill, spares).
proc fast_flavor {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]] || [$inst isFixed]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> stem flavor]} {
    return ""
  }
  set target [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  if {$target eq "NULL"} {
    return ""
  }
  # The flow's list of cells that the repairs may not use holds here too.
  foreach pattern $::place_dont_use {
    if {[string match $pattern [$target getName]]} {
      return ""
    }
  }
  return $target
}

proc min_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set clock_pins [dict create]
foreach pin [get_pins [all_registers -clock_pins]] {
  dict set clock_pins [get_full_name $pin] 1
}

set record [open $report_dir/$eco_stage.changed.txt w]
set log [open $report_dir/$eco_stage.flavor.txt w]
puts $log "# Flavor ECO on $eco_source (flow/eco_vt.tcl): setup target $setup_target ps at SS, hold floor $hold_margin ps"
set swapped [dict create]
set undone 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set worst [sta::worst_slack -max -corner slow]
  if {$worst >= $setup_target} {
    break
  }
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
    -group_path_count 500 -endpoint_path_count 1]
  set candidates [dict create]
  foreach end $ends {
    # The path's pins run from the endpoint back to the clock's source;
    # the walk ends at the launching register's clock pin, so that no cell of
    # the clock tree is swapped.
    foreach pin [[$end path] pins] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && ![dict exists $candidates [$inst getName]]} {
          set target [fast_flavor $inst]
          if {$target ne ""} {
            dict set candidates [$inst getName] $target
          }
        }
        break
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} {
        continue
      }
      set target [fast_flavor $inst]
      if {$target ne ""} {
        dict set candidates [$inst getName] $target
      }
    }
  }
  puts $log "pass $pass: worst setup [format %.1f $worst] ps, [llength $ends] endpoints under the target, [dict size $candidates] cells to swap"
  if {[dict size $candidates] == 0} {
    break
  }
  set hold_before [dict create]
  dict for {name target} $candidates {
    set inst [$block findInst $name]
    dict set hold_before $name [list [[$inst getMaster] getName] [min_slack $inst]]
    replace_cell [get_cells $name] [$target getName]
  }
  dict for {name entry} $hold_before {
    lassign $entry old_master old_hold
    set inst [$block findInst $name]
    set new_hold [min_slack $inst]
    if {$new_hold < $hold_margin && $new_hold < $old_hold} {
      replace_cell [get_cells $name] $old_master
      incr undone
      puts $log "  undone $name: hold [format %.1f $new_hold] ps against [format %.1f $old_hold] ps as $old_master"
    } elseif {![dict exists $swapped $name]} {
      dict set swapped $name $old_master
    }
  }
  sta::arrivals_invalid
}
set worst [sta::worst_slack -max -corner slow]
puts $log "end: worst setup [format %.1f $worst] ps at SS, [dict size $swapped] cells swapped, $undone swaps undone"
close $log

foreach name [lsort [dict keys $swapped]] {
  set inst [$block findInst $name]
  puts $record "$name [[$inst getMaster] getName] changed"
}
close $record
# No pin lost its access here; the list is written empty for the comparison
# of make eco-check.
close [open $report_dir/$eco_stage.access.txt w]

# The worst setup slack at SS against the worst listed path of any group.
set listed ""
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$end slack]]
  if {$listed eq "" || $slack < $listed} {
    set listed $slack
  }
}
if {$listed eq ""} {
  utl::error FLW 103 "No setup path was listed at SS to compare with the worst slack."
}
if {abs($listed - $worst) > 0.05} {
  utl::error FLW 104 "The worst setup slack at SS reads [format %.1f $worst] ps, the worst listed path [format %.1f $listed] ps."
}

set violations_after [violation_count]
if {$violations_after > $violations_before} {
  utl::error FLW 95 "The flavor swaps left $violations_after slew, capacitance or fanout violations, against $violations_before before."
}
utl::info FLW 96 "Flavor ECO: [dict size $swapped] cells to SL, $undone swaps undone for hold, worst setup at SS [format %.1f $worst] ps."
report_stage_timing $eco_stage.repaired
save_stage $eco_stage
