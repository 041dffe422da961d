source flow/common.tcl
load_stage $::env(FINAL_SOURCE)
source flow/parasitics.tcl
set ::clock_tree_built 1
rename_instance_nets

# FILL
# Every row gap gets a filler cell. Decap cells are left out, since added
# after routing they can break spacing to the wires.
filler_placement [lmap flavor $vt_flavors { string cat FILLER*_ASAP7_75t_$flavor }]
# The database that the detailed route reads from DEF and guides
# (flow/canonical.tcl) carries no global connection rules, since the DEF has
# none, so global_connect then left the fillers and every cell that the ECO
# rounds added without supplies: 698,366 supply pins in run 35. The rules of
# flow/seq/pdn.tcl are set again here where the database has none.
if {[llength [[ord::get_db_block] getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
global_connect
check_placement -verbose
check_supplies 1

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches. The GDS is streamed from the DEF by flow/gds.sh.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# REPORTS
# The constraints follow the extracted wires, so that the ports' reference
# register (at_mean_arrival) is chosen on them as in sign-off (flow/eco_vt.tcl).
read_extracted $build_dir/6_final.spef
read_constraints flow
report_stage_timing 6_final
report_clock_skew > $report_dir/6_final.skew.rpt

# The slew and capacitance limits at both corners, counted beside the
# slacks: the stage summary had none, and run 25's final database went to
# sign-off with 15 pins over the slew limit at FF, listed only in the
# timing report (runs/26).
set handle [open $report_dir/6_final.summary.txt a]
puts $handle [format "%-22s %8d" max_slew_violations [sta::max_slew_violation_count]]
puts $handle [format "%-22s %8d" max_cap_violations [sta::max_capacitance_violation_count]]
close $handle
