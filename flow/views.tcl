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
    }
  }
  set handle [open $views_dir/README.txt w]
  puts $handle "Views of $top, written by make views (flow/views.tcl) from $database, commit $commit.\n"
  foreach {file maker} $files {
    puts $handle [format "%-24s %s" $file $maker]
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
# and the held calls are made afterwards for the written SDC.
rename set_driving_cell sdc_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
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

if {$kit_corner eq "SS"} {
  foreach call $held_drivers {
    set_driving_cell {*}$call
  }
  write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
}
