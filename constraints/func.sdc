# CLOCK
set period 1176
create_clock -name clk -period $period [get_ports clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH: ROUTER LINKS
set_input_delay {*}$outside -max 530 [get_ports -filter "direction == input" rtr_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" rtr_*]
set_output_delay {*}$outside -max 530 [get_ports -filter "direction == output" rtr_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rtr_*]

# EAST: MATRIX AND VECTOR SLOTS
set_input_delay {*}$outside -max 590 [get_ports -filter "direction == input" {mtx_* vec_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {mtx_* vec_*}]
set_output_delay {*}$outside -max 590 [get_ports -filter "direction == output" {mtx_* vec_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {mtx_* vec_*}]

# WEST: DMA SLOTS
set_input_delay {*}$outside -max 470 [get_ports -filter "direction == input" dma*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" dma*]
set_output_delay {*}$outside -max 470 [get_ports -filter "direction == output" dma*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" dma*]

# SOUTH: SCAN
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" scan_*]

# SOUTH: RESET
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and reaches only the two-flop
# synchronizer, so its path is bounded to one period from the pin.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer makes the release safe at any time, so the removal check
# on its asynchronous pins is dropped.
set_false_path -hold -from [get_ports rst_n]
