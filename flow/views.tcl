# Each corner's models are written in sessions of their own, since with
# several corners loaded the fast model takes the slow clock-to-output.
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
file mkdir $views_dir
source flow/$design/setup.tcl
source flow/libraries.tcl
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set database $build_dir/6_final.odb

set commit [exec git rev-parse --short HEAD]
if {[catch {exec git diff --quiet HEAD}]} {
  append commit " with local changes"
}

# ABSTRACT
if {$corner eq "abstract"} {
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # write_abstract_lef obstructs every occupied layer over the whole die, M8
  # and M9 included, which would hide the supply straps and the keep-out from
  # the tile. Its obstructions are replaced by M1 to M7 over the die less
  # the keep-out, which the tile's monitor takes.
  set bloated $views_dir/$top.bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set handle [open $bloated r]
  set text [read $handle]
  close $handle
  file delete $bloated
  set obs_start [string first "\n  OBS\n" $text]
  set obs_end [string first "\n  END\n" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    utl::error FLW 20 "write_abstract_lef gave no obstruction section."
  }

  set die_right [expr {[$die xMax] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]
  set keepout_left [expr {$die_right - $keepout_size}]
  set rects [list \
    [list 0 0 $keepout_left $die_top] \
    [list $keepout_left $keepout_size $die_right $die_top]]
  set obs "\n  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obs "\n    LAYER $layer ;"
    foreach rect $rects {
      append obs "\n     RECT  [format {%.3f %.3f %.3f %.3f} {*}$rect] ;"
    }
  }
  set text [string replace $text $obs_start [expr {$obs_end - 1}] $obs]
  set handle [open $views_dir/$top.lef w]
  puts -nonewline $handle $text
  close $handle

  # NETLISTS
  # The physical netlist keeps fill and tap cells with their supply pins,
  # the logical one has neither.
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
          || [string match DECAP* [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
  write_verilog -remove_cells $physical_masters $views_dir/$top.v
  file copy -force $build_dir/6_final.gds $views_dir/$top.gds

  # NOTE
  set files [list \
    $top.lef "write_abstract_lef, obstructions rewritten to M1-M7 less the keep-out" \
    $top.v "write_verilog without fill, tap and decap cells" \
    ${top}_physical.v "write_verilog with fill and tap cells and supply pins" \
    $top.gds "copy of 6_final.gds, streamed by flow/gds.sh" \
    ${top}_scan.txt "flow/scan_description.tcl, which runs tests/scan/trace_chains.tcl, on $top.v"]
  foreach mode {func shift} {
    lappend files ${top}_$mode.sdc "write_sdc of constraints/$mode.sdc in the SS session"
  }
  foreach kit_corner {SS TT FF} {
    lappend files ${top}_$kit_corner.spef "copy of 6_final.spef, the same for every corner, since the kit has one extraction rules set"
  }
  foreach mode {func shift} {
    foreach kit_corner {SS TT FF} {
      lappend files ${top}_${mode}_$kit_corner.lib "write_timing_model in a session of its own, inputs without driving cells"
      lappend files ${top}_${mode}_${kit_corner}_min.lib "the same model with the clock-to-output arcs moved to the earliest arrival, for read_liberty -min"
    }
  }
  set handle [open $views_dir/README.txt w]
  puts $handle "Views of $top, written by make views (flow/views.tcl) from $database, commit $commit.\n"
  foreach {file maker} $files {
    puts $handle [format "%-28s %s" $file $maker]
  }
  close $handle
  exit
}

# TIMING MODEL
set mode $::env(VIEW_MODE)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
foreach lef [lef_files] {
  read_lef $lef
}
foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $database
read_spef $build_dir/6_final.spef
file copy -force $build_dir/6_final.spef $views_dir/${top}_$kit_corner.spef

# RUN-TIME SDC
# write_timing_model counts an input's driving cell into the input's arcs,
# and the clock port's into every arc of the model, where the tile adds its
# own driver again. The mode's SDC is read with set_driving_cell held back,
# and the held calls are made afterwards for the written SDC. The output
# load and the derates are kept for the early model, which is measured
# without derates and applies them again before the SDC is written.
rename set_driving_cell sdc_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
rename set_load sdc_set_load
set output_loads {}
proc set_load {args} {
  lappend ::output_loads [lindex $args end-1]
  sdc_set_load {*}$args
}
rename set_timing_derate sdc_set_timing_derate
set derates {}
proc set_timing_derate {args} {
  lappend ::derates $args
  sdc_set_timing_derate {*}$args
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename set_load {}
rename sdc_set_load set_load
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
if {[llength $held_drivers] == 0} {
  utl::error FLW 21 "constraints/$mode.sdc sets no driving cell."
}

set name ${top}_${mode}_$kit_corner
write_timing_model -library_name $name $views_dir/$name.lib
set handle [open $views_dir/$name.lib r]
set text [read $handle]
close $handle
set comment "comment : \"write_timing_model in flow/views.tcl, $database with its SPEF, constraints/$mode.sdc without driving cells, $kit_corner Liberty, commit $commit\";"
if {[regsub {comment\s*:\s*"";} $text $comment text] != 1} {
  utl::error FLW 22 "$name.lib has no empty comment to fill."
}
set handle [open $views_dir/$name.lib w]
puts -nonewline $handle $text
close $handle

# EARLY MODEL
# The model keeps the latest clock-to-output of each output arc only. The
# early model is the same library with the rise and fall delay tables of each
# clock arc moved by the earliest arrival at the port less the late table's
# value, both at the SDC's output load and without derates. The timer reads
# a table at the load plus the port's own capacitance, which is the block's
# wire, so the late table is read there too. The early model is exact at
# that load and follows the late table's slope along the rest of the axis.
# The shift is not taken from the latest arrival, because write_timing_model
# measures at the SDC's load but files the value under the port's own
# capacitance alone, so its tables read late by the delay of that load.
# A port load set after the first timing update is not taken as one set
# before it (a smaller one had no effect), so the SDC's own load is used.
if {[llength [lsort -unique $output_loads]] != 1} {
  utl::error FLW 28 "constraints/$mode.sdc sets the output load [llength $output_loads] times, not once."
}
set output_load [lindex $output_loads 0]
unset_timing_derate

proc table_value {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x1 x2
  lassign [lrange $values $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($load - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}

proc port_arrival {port rise_fall min_max} {
  set paths [find_timing_paths -${rise_fall}_to [get_ports $port] -path_delay $min_max]
  if {[llength $paths] != 1} {
    utl::error FLW 23 "No $min_max $rise_fall path to $port for the early model."
  }
  return [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
}

set early_lines {}
set pin ""
set pin_capacitance ""
set related ""
set clock_arc 0
set table ""
set clock_arcs 0
set tables 0
set shifts {}
set late_offsets {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set pin_capacitance ""
    set clock_arc 0
  } elseif {[regexp {^\s*capacitance : ([^;]+);} $line -> pin_capacitance]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set clock_arc 0
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : rising_edge;} $line] && $related eq $clock_port} {
    set clock_arc 1
    incr clock_arcs
  } elseif {$clock_arc && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    set index {}
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
    set values [split $numbers ,]
    if {[llength $values] != 1 && [llength $values] != [llength $index]} {
      utl::error FLW 24 "$name.lib: cell_$table of $pin has [llength $values] values on [llength $index] loads."
    }
    if {![string is double -strict $pin_capacitance]} {
      utl::error FLW 29 "$name.lib: $pin has no capacitance."
    }
    set late [table_value $index $values [expr {$output_load + $pin_capacitance}]]
    set shift [expr {[port_arrival $pin $table min] - $late}]
    if {$shift > 0} {
      utl::error FLW 25 "$pin $table: earliest arrival [format %.2f [expr {$late + $shift}]] ps lies above the late table."
    }
    lappend shifts $shift
    lappend late_offsets [expr {$late - [port_arrival $pin $table max]}]
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {$value + $shift}]]
    }
    set line "${indent}values(\"[join $moved ,]\");"
    set table ""
    incr tables
  }
  lappend early_lines $line
}
if {$clock_arcs == 0 || $tables != 2 * $clock_arcs
    || $clock_arcs != [regexp -all {timing_type : rising_edge;} $text]} {
  utl::error FLW 26 "$name.lib: $tables delay tables moved on $clock_arcs clock arcs."
}
puts [format "early model: %d clock arcs, moved by %.1f to %.1f ps, late tables %.1f to %.1f ps above the latest arrival at %s fF" \
  $clock_arcs [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] \
  [tcl::mathfunc::min {*}$late_offsets] [tcl::mathfunc::max {*}$late_offsets] $output_load]

set early_name ${name}_min
set early_text [join $early_lines "\n"]
set early_comment "comment : \"early model of $name.lib, clock-to-output arcs moved to the earliest arrival at $output_load fF by flow/views.tcl, $database with its SPEF, constraints/$mode.sdc without driving cells, $kit_corner Liberty, commit $commit\";"
if {[regsub {comment\s*:\s*"[^"]*";} $early_text $early_comment early_text] != 1
    || [regsub "^library \\($name\\)" $early_text "library ($early_name)" early_text] != 1} {
  utl::error FLW 27 "$name.lib has no comment or library line to rewrite."
}
set handle [open $views_dir/$early_name.lib w]
puts -nonewline $handle $early_text
close $handle
foreach call $derates {
  set_timing_derate {*}$call
}

if {$kit_corner eq "SS"} {
  foreach call $held_drivers {
    set_driving_cell {*}$call
  }
  write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
}
