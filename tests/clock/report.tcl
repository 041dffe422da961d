source flow/common.tcl
source flow/parasitics.tcl
source flow/clock.tcl

# ARRIVALS ON THE ROUTED DATABASE
# The stage reports give the slow corner on estimates. Here the extracted
# parasitics are read for each corner, and the latest arrival at SS and the
# earliest at FF are taken at every register clock pin.
read_libraries
read_db $::env(CLOCK_DB)
set_parasitics
set ::clock_tree_built 1
read_constraints func
read_spef_corners $::env(CLOCK_SPEF)

set output [open $::env(CLOCK_REPORT) w]
foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
  proc pin_arrival {iterm} [format {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_property [get_pins $name] %s]
  } $property]
  set arrivals [clock_arrivals]
  set registers {}
  puts $output "$corner ($property)"
  puts $output [format "%-12s %7s %8s %8s %8s" group pins min_ps mean_ps max_ps]
  foreach group {flop_free flop_gated sram gate} {
    set values [lmap entry $arrivals {
      expr {[lindex $entry 0] eq $group ? [lindex $entry 1] : [continue]}
    }]
    if {[llength $values] == 0} {
      utl::error FLW 50 "No $group clock pins found."
    }
    if {$group ne "gate"} {
      lappend registers {*}$values
    }
    puts $output [format "%-12s %7d %8.1f %8.1f %8.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  puts $output [format "%-22s %8.1f" register_skew_ps [expr {$high - $low}]]
  puts $output [format "%-22s %8.1f" insertion_mean_ps [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
  puts $output ""
}
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts $output [format "%-22s %8d" hold_cells $hold_cells]
close $output
