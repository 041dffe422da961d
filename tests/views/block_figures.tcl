set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
file mkdir $check_dir
source flow/$design/setup.tcl
source flow/libraries.tcl
source tests/views/compare.tcl
set_thread_count $::env(NUM_THREADS)

foreach lef [lef_files] {
  read_lef $lef
}
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# PINS AND KEEP-OUT
set handle [open $check_dir/block_pins.txt w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $handle [list keepout [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $handle

# TIMING
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
define_corners {*}$compared_corners
foreach corner $compared_corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $build_dir/6_final.spef
}
compare_constraints $clock_period_ps
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set handle [open $check_dir/block_figures.txt w]
foreach corner $compared_corners {
  dict for {port figures} [port_figures $corner $clock_period_ps] {
    dict for {kind value} $figures {
      puts $handle [list model $corner $port $kind $value]
    }
  }
}

# The same in scan shift, for the shift models.
set_case_analysis 1 [get_ports scan_en]
foreach corner $compared_corners {
  dict for {port figures} [port_figures $corner $clock_period_ps] {
    dict for {kind value} $figures {
      puts $handle [list shift $corner $port $kind $value]
    }
  }
}
set_case_analysis 0 [get_ports scan_en]

# The same ports with the sign-off derates and driving cells, the clock's
# included, and still without uncertainty.
source constraints/common.sdc
set_clock_uncertainty 0 [all_clocks]
foreach corner $compared_corners {
  dict for {port figures} [port_figures $corner $clock_period_ps] {
    dict for {kind value} $figures {
      puts $handle [list signoff $corner $port $kind $value]
    }
  }
}
close $handle
puts "block_figures: $check_dir/block_pins.txt and $check_dir/block_figures.txt"
