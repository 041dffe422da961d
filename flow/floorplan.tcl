source flow/common.tcl
read_libraries
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints func

# BUFFERS
# ABC strings the buffers of a wide select into chains ten loads apart,
# which no later repair takes apart. They all go here, and repair_design
# builds the fanout trees on the placed cells. There is no clock tree yet.
remove_buffers

# OUTLINE, MACROS, KEEP-OUT AND PINS
source flow/$design/floorplan.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# SCAN FLOPS
source flow/scan.tcl
scan_replace_flops

# POWER GRID
source flow/$design/pdn.tcl
pdngen
global_connect

save_stage 2_floorplan
