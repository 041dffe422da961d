# BLOCK
set top seq_top
set clock_port clk
set clock_period_ps 1176

# LIBRARIES
# The first flavor gives the flops, clock buffers and tie cells.
set vt_flavors {L R SL}
set macro_masters {fakeram_256x64 fakeram7_64x256}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
# After the scan swap the repairs may size scan flops but add no plain ones.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# KEEP-OUT
# Square in the south-east corner of the die, in um.
set keepout_size 14.0

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SCAN
set scan_chains 8

# PLACEMENT
set place_density 0.65
