include = "signoff/seq.limits.toml"
design = "designs/seq.json"
patience = 4

[files]
synth = "build/seq/1_synth.v"
odb = "build/seq/6_final.odb"
gds = "build/seq/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan; the RTL carries the ports with scan_out tied low"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the two-flop synchronizer"

# POWER
[power]
mode = "func"
macro_mw = { fakeram_256x64 = 0.71, fakeram7_64x256 = 2.71 }
