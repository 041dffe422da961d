# COMPARED PORTS
# One input and one output or two on each edge, timed from or to the clock's
# edge at the pin, with no uncertainty, derate or driving cell. These are the
# conditions under which write_timing_model measures its arcs.
set compared_inputs {rtr_cfg_valid rtr_cfg_data[0] rtr_sts_ready dma0_uop_ready dma1_sem_index[0] mtx_uop_ready vec_sem_valid}
set compared_outputs {rtr_cfg_ready rtr_sts_data[0] dma0_uop_valid dma1_uop_data[0] mtx_uop_data[0] vec_uop_valid scan_out[0]}
set compared_corners {slow typical fast}

proc compare_constraints {period} {
  create_clock -name clk -period $period [get_ports clk]
  set_input_delay 0 -clock clk [get_ports $::compared_inputs]
  set_output_delay 0 -clock clk [get_ports $::compared_outputs]
  set_load 5 [get_ports $::compared_outputs]
}

# Setup and hold of an input against the clock pin, and the latest and
# earliest clock-to-output of an output, in ps.
proc port_figures {corner period} {
  set figures {}
  foreach port $::compared_inputs {
    set late [path_slack [find_timing_paths -from [get_ports $port] -path_delay max -scenes $corner]]
    set early [path_slack [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner]]
    dict set figures $port setup [figure {$period - $slack} $period $late]
    dict set figures $port hold [figure {-$slack} $period $early]
  }
  foreach port $::compared_outputs {
    set late [path_slack [find_timing_paths -to [get_ports $port] -path_delay max -scenes $corner]]
    set early [path_slack [find_timing_paths -to [get_ports $port] -path_delay min -scenes $corner]]
    dict set figures $port clock_to_output_max [figure {$period - $slack} $period $late]
    dict set figures $port clock_to_output_min [figure {$slack} $period $early]
  }
  return $figures
}

proc path_slack {paths} {
  if {[llength $paths] != 1} {
    return ""
  }
  return [get_property $paths slack]
}

proc figure {formula period slack} {
  if {$slack eq ""} {
    return none
  }
  return [format %.1f [expr $formula]]
}
