# Hand-off views of the final database. VIEW_CORNER is slow, fast or
# abstract; each corner's timing model is written in a session of its own,
# since with both corners loaded the fast model takes the slow delays.
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
file mkdir $views_dir
source flow/$design/setup.tcl
source flow/libraries.tcl
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)

foreach lef [lef_files] {
  read_lef $lef
}

# ABSTRACT
if {$corner eq "abstract"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog $views_dir/$top.v
  file copy -force $build_dir/6_final.spef $views_dir/$top.spef
  file copy -force $build_dir/6_final.gds $views_dir/$top.gds
  exit
}

# TIMING MODEL
set kit_corner [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111
foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The ports' driving cell would be counted into every arc of the model, so
# the model is written without it and the top's own drivers apply.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
  write_timing_model -library_name ${top}_${mode}_$corner $views_dir/${top}_${mode}_$corner.lib
}
