# TREE CELLS
# LVT buffers, the flavor of the flops. Wide buffers on the trunk keep the
# insertion delay down on the M5 wire model.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_sram_buffer BUFx4_ASAP7_75t_L
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# Every register clock pin, SRAMs and gated flops too, is brought within
# this window below the latest one at SS, one delay buffer at a time. The
# step is the largest delay of one buffer, so a string never overshoots.
set clock_skew_window 40
set clock_delay_step 20
set clock_delay_buffer BUFx2_ASAP7_75t_L

# Hold margin in ps that the repair leaves at each corner. Each scan link is
# a flop's QN straight into the next flop's SI, with about 11 ps of hold
# slack at FF when both share a leaf, so a margin above that buffers nearly
# every link (15 ps gave 11,398 hold buffers after the tree, runs/07).
set hold_margin 5
