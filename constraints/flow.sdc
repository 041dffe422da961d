# Constraints that the flow times and repairs with, from placement on:
# functional mode with scan_en left free. repair_design then buffers the scan
# enable's tree (under case analysis it skips that net), and hold repair sees
# the shift paths (scan_in to SI, QN to SI) beside the functional ones, so
# that one tree and one netlist serve both modes. Sign-off times the modes
# apart, each with its own case analysis (constraints/func.sdc and
# constraints/shift.sdc).
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en changes only between modes, and sign-off holds it constant in
# both, so its paths are not repaired for setup at the functional period.
# They filled the worst endpoints after global routing (runs/07). Hold on
# them stays timed.
set_false_path -setup -from [get_ports scan_en]
