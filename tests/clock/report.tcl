source flow/common.tcl
source flow/parasitics.tcl
source flow/clock.tcl

# ARRIVALS ON THE ROUTED DATABASE
# The stage reports give the slow corner on estimates. Here one corner is
# loaded in a session, its extracted parasitics read, and the latest arrival
# (SS, TT) or the earliest (FF) taken at every register clock pin. With
# several corners loaded, a pin's arrival property is the worst over them.
set kit_corner $::env(CLOCK_CORNER)
set property [dict get {SS arrival_max_rise TT arrival_max_rise FF arrival_min_rise} $kit_corner]
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
foreach lef [lef_files] {
  read_lef $lef
}
define_corners $kit_corner
foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set_parasitics
set ::clock_tree_built 1
read_constraints func
# CLOCK_SPEF=estimate takes the placement's estimate in place of extracted
# wires, for a database before routing (the tree stage's).
if {$::env(CLOCK_SPEF) eq "estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}

set output [open $::env(CLOCK_REPORT) w]
proc pin_arrival {iterm} [format {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] %s]
} $property]
set arrivals [clock_arrivals]
set registers {}
puts $output "$kit_corner ($property)"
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

set hold_cells 0
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  } elseif {[string match clkdelay_* [$inst getName]]} {
    incr delay_cells
  }
}
puts $output [format "%-22s %8d" hold_cells $hold_cells]
puts $output [format "%-22s %8d" delay_cells $delay_cells]

# CLOCK NETWORK POWER
# report_power's groups at this corner, with the timer's default activity
# (0.1 at the inputs, propagated through the logic; the clock toggles every
# cycle). The Clock group holds the tree's buffers, the delay strings and
# the clock gates; the flops' own clock pin power stays in Sequential. The
# sign-off's power figure, with the bench workload, is the block's power;
# this one only compares clock trees. design_power gives four figures
# (internal, switching, leakage, total) for each of total, sequential,
# combinational, clock, macro and pad.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  utl::error FLW 91 "design_power gave [llength $power] figures, not 24."
}
set total_power [lindex $power 3]
set clock_power [lindex $power 15]
if {!($total_power > 0) || !($clock_power > 0)} {
  utl::error FLW 92 "No power figure for the clock network ($clock_power W of $total_power W)."
}
puts $output [format "%-22s %8.2f" clock_power_mw [expr {$clock_power * 1e3}]]
puts $output [format "%-22s %8.2f" total_power_mw [expr {$total_power * 1e3}]]
puts $output [format "%-22s %8.1f" clock_share_pct [expr {100.0 * $clock_power / $total_power}]]
close $output
