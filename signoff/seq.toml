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

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["rtr_sts_data[50]", "rtr_sts_data[51]", "rtr_sts_data[52]", "rtr_sts_data[53]", "rtr_sts_data[54]", "rtr_sts_data[55]", "rtr_sts_data[56]", "rtr_sts_data[57]", "rtr_sts_data[58]", "rtr_sts_data[59]", "rtr_sts_data[63]"]
reason = "status words leave bits 59 to 50 reserved and driven to zero, and the kind field in bits 63 to 60 never exceeds 4"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the two-flop synchronizer"

# POWER
[power]
mode = "func"
# The sources below are written by flow/power_sources.tcl from the floorplan
# database: the tile's bumps over the block (each rail on a 50 um grid, the
# rails staggered by 25 um, 16 um pads) feeding the M9 straps under them.
sources.VDD = [
  ["M9", 20.360, 6.500],
  ["M9", 20.360, 12.500],
  ["M9", 20.360, 18.500],
  ["M9", 9.560, 6.500],
  ["M9", 9.560, 12.500],
  ["M9", 9.560, 18.500],
  ["M9", 20.360, 56.500],
  ["M9", 20.360, 62.500],
  ["M9", 20.360, 68.500],
  ["M9", 9.560, 56.500],
  ["M9", 9.560, 62.500],
  ["M9", 9.560, 68.500],
  ["M9", 20.360, 106.500],
  ["M9", 20.360, 112.500],
  ["M9", 20.360, 118.500],
  ["M9", 9.560, 106.500],
  ["M9", 9.560, 112.500],
  ["M9", 9.560, 118.500],
  ["M9", 20.360, 156.500],
  ["M9", 20.360, 162.500],
  ["M9", 20.360, 168.500],
  ["M9", 9.560, 156.500],
  ["M9", 9.560, 162.500],
  ["M9", 9.560, 168.500],
  ["M9", 63.560, 6.500],
  ["M9", 63.560, 12.500],
  ["M9", 63.560, 18.500],
  ["M9", 63.560, 56.500],
  ["M9", 63.560, 62.500],
  ["M9", 63.560, 68.500],
  ["M9", 63.560, 106.500],
  ["M9", 63.560, 112.500],
  ["M9", 63.560, 118.500],
  ["M9", 63.560, 156.500],
  ["M9", 63.560, 162.500],
  ["M9", 63.560, 168.500],
  ["M9", 117.560, 6.500],
  ["M9", 117.560, 12.500],
  ["M9", 117.560, 18.500],
  ["M9", 106.760, 6.500],
  ["M9", 106.760, 12.500],
  ["M9", 106.760, 18.500],
  ["M9", 117.560, 56.500],
  ["M9", 117.560, 62.500],
  ["M9", 117.560, 68.500],
  ["M9", 106.760, 56.500],
  ["M9", 106.760, 62.500],
  ["M9", 106.760, 68.500],
  ["M9", 117.560, 106.500],
  ["M9", 117.560, 112.500],
  ["M9", 117.560, 118.500],
  ["M9", 106.760, 106.500],
  ["M9", 106.760, 112.500],
  ["M9", 106.760, 118.500],
  ["M9", 117.560, 156.500],
  ["M9", 117.560, 162.500],
  ["M9", 117.560, 168.500],
  ["M9", 106.760, 156.500],
  ["M9", 106.760, 162.500],
  ["M9", 106.760, 168.500],
  ["M9", 160.760, 6.500],
  ["M9", 160.760, 12.500],
  ["M9", 160.760, 18.500],
  ["M9", 160.760, 56.500],
  ["M9", 160.760, 62.500],
  ["M9", 160.760, 68.500],
  ["M9", 160.760, 106.500],
  ["M9", 160.760, 112.500],
  ["M9", 160.760, 118.500],
  ["M9", 160.760, 156.500],
  ["M9", 160.760, 162.500],
  ["M9", 160.760, 168.500],
  ["M9", 214.760, 6.500],
  ["M9", 214.760, 12.500],
  ["M9", 214.760, 18.500],
  ["M9", 203.960, 6.500],
  ["M9", 203.960, 12.500],
  ["M9", 203.960, 18.500],
  ["M9", 214.760, 56.500],
  ["M9", 214.760, 62.500],
  ["M9", 214.760, 68.500],
  ["M9", 203.960, 56.500],
  ["M9", 203.960, 62.500],
  ["M9", 203.960, 68.500],
  ["M9", 214.760, 106.500],
  ["M9", 214.760, 112.500],
  ["M9", 214.760, 118.500],
  ["M9", 203.960, 106.500],
  ["M9", 203.960, 112.500],
  ["M9", 203.960, 118.500],
  ["M9", 214.760, 156.500],
  ["M9", 214.760, 162.500],
  ["M9", 214.760, 168.500],
  ["M9", 203.960, 156.500],
  ["M9", 203.960, 162.500],
  ["M9", 203.960, 168.500],
]
sources.VSS = [
  ["M9", 36.560, 31.500],
  ["M9", 36.560, 37.500],
  ["M9", 36.560, 43.500],
  ["M9", 36.560, 81.500],
  ["M9", 36.560, 87.500],
  ["M9", 36.560, 93.500],
  ["M9", 36.560, 131.500],
  ["M9", 36.560, 137.500],
  ["M9", 36.560, 143.500],
  ["M9", 36.560, 181.500],
  ["M9", 36.560, 187.500],
  ["M9", 90.560, 31.500],
  ["M9", 90.560, 37.500],
  ["M9", 90.560, 43.500],
  ["M9", 79.760, 31.500],
  ["M9", 79.760, 37.500],
  ["M9", 79.760, 43.500],
  ["M9", 90.560, 81.500],
  ["M9", 90.560, 87.500],
  ["M9", 90.560, 93.500],
  ["M9", 79.760, 81.500],
  ["M9", 79.760, 87.500],
  ["M9", 79.760, 93.500],
  ["M9", 90.560, 131.500],
  ["M9", 90.560, 137.500],
  ["M9", 90.560, 143.500],
  ["M9", 79.760, 131.500],
  ["M9", 79.760, 137.500],
  ["M9", 79.760, 143.500],
  ["M9", 90.560, 181.500],
  ["M9", 90.560, 187.500],
  ["M9", 79.760, 181.500],
  ["M9", 79.760, 187.500],
  ["M9", 144.560, 31.500],
  ["M9", 144.560, 37.500],
  ["M9", 144.560, 43.500],
  ["M9", 133.760, 31.500],
  ["M9", 133.760, 37.500],
  ["M9", 133.760, 43.500],
  ["M9", 144.560, 81.500],
  ["M9", 144.560, 87.500],
  ["M9", 144.560, 93.500],
  ["M9", 133.760, 81.500],
  ["M9", 133.760, 87.500],
  ["M9", 133.760, 93.500],
  ["M9", 144.560, 131.500],
  ["M9", 144.560, 137.500],
  ["M9", 144.560, 143.500],
  ["M9", 133.760, 131.500],
  ["M9", 133.760, 137.500],
  ["M9", 133.760, 143.500],
  ["M9", 144.560, 181.500],
  ["M9", 144.560, 187.500],
  ["M9", 133.760, 181.500],
  ["M9", 133.760, 187.500],
  ["M9", 187.760, 31.500],
  ["M9", 187.760, 37.500],
  ["M9", 187.760, 43.500],
  ["M9", 187.760, 81.500],
  ["M9", 187.760, 87.500],
  ["M9", 187.760, 93.500],
  ["M9", 187.760, 131.500],
  ["M9", 187.760, 137.500],
  ["M9", 187.760, 143.500],
  ["M9", 187.760, 181.500],
  ["M9", 187.760, 187.500],
  ["M9", 241.760, 31.500],
  ["M9", 241.760, 37.500],
  ["M9", 241.760, 43.500],
  ["M9", 230.960, 31.500],
  ["M9", 230.960, 37.500],
  ["M9", 230.960, 43.500],
  ["M9", 241.760, 81.500],
  ["M9", 241.760, 87.500],
  ["M9", 241.760, 93.500],
  ["M9", 230.960, 81.500],
  ["M9", 230.960, 87.500],
  ["M9", 230.960, 93.500],
  ["M9", 241.760, 131.500],
  ["M9", 241.760, 137.500],
  ["M9", 241.760, 143.500],
  ["M9", 230.960, 131.500],
  ["M9", 230.960, 137.500],
  ["M9", 230.960, 143.500],
  ["M9", 241.760, 181.500],
  ["M9", 241.760, 187.500],
  ["M9", 230.960, 181.500],
  ["M9", 230.960, 187.500],
]
macro_mw = { fakeram_256x64 = 0.58, fakeram7_64x256 = 2.58 }
