set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/$design/setup.tcl
source flow/libraries.tcl
set_thread_count $::env(NUM_THREADS)

# Every flavor of the cells at the slow and fast corners. The macros have one
# typical view, which serves both corners.
proc read_libraries {} {
  # The kit's Liberty has timing groups on outputs, and the macro views are
  # read once a corner under one name.
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message STA 1111
  foreach lef [lef_files] {
    read_lef $lef
  }
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the grid
  # analysis, so the extraction rules' values are given here.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  # The platform's clock wire is far more resistive than the M5 that the
  # tree is routed on.
  set_wire_rc -clock -layer M5
}

# A name in the SDC that matches nothing fails the stage.
proc read_constraints {mode} {
  utl::teeStringBegin
  read_sdc constraints/$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\] [^\n]* not found} $messages]} {
    utl::error FLW 10 "constraints/$mode.sdc names objects that do not exist."
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays and
# loops fail the stage.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    utl::error FLW 11 "The constraints leave part of the design untimed."
  }
}

# Every supply pin must be on a supply net, and the grid must be connected.
# Once the cells are legal, the grid must also reach every one of them.
proc check_supplies {legal} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 12 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 13 "$open supply pins are unconnected."
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  set_parasitics
  set_dont_use $::place_dont_use
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc report_stage_timing {name} {
  set file $::report_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set handle [open $::report_dir/$name.summary.txt w]
  foreach corner {slow fast} {
    puts $handle [format "%-22s %8.1f" setup_wns_${corner}_ps [sta::worst_slack -max -corner $corner]]
    puts $handle [format "%-22s %8.1f" setup_tns_${corner}_ps [sta::total_negative_slack -max -corner $corner]]
    puts $handle [format "%-22s %8.1f" hold_wns_${corner}_ps [sta::worst_slack -min -corner $corner]]
  }
  close $handle
}
