# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]

# MODE
# Scan shift holds every scan flop and clock gate in test.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT BUT THE CLOCK AND RESET
set inputs [get_ports -filter "direction == input" {rtr_* dma* mtx_* vec_* scan_*}]
set outputs [get_ports -filter "direction == output" {rtr_* dma* mtx_* vec_* scan_*}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and reaches only the two-flop
# synchronizer, so its path is bounded to one period from the pin.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer makes the release safe at any time, so the removal check
# on its asynchronous pins is dropped.
set_false_path -hold -from [get_ports rst_n]
