# REPAIR LIMITS
# Every pin over the slew limit after routing in runs/10 (333 at SS, on 76
# nets) sat on a logic net of 60 to 137 um left to an x1 driver, which the
# estimates had passed. Nets over 50 um are buffered, and slew keeps a
# margin for the gap between estimate and extraction.
set repair_design_limits {-max_wire_length 50 -slew_margin 15}
