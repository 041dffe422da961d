# TREE CELLS
# LVT buffers, the flavor of the flops. Wide buffers on the trunk keep the
# insertion delay down on the M5 wire model.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# Hold margin in ps that the repair leaves at each corner.
set hold_margin 15
