# Memory BIST at speed, at the speed grade's clocks: core at 1.0 GHz and
# AXI4-Lite at 500 MHz for the 1.0 GHz block
source constraints/vox_grades.sdc
source constraints/vox_clocks.sdc

# Scan shift is off while BIST runs, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# The BIST select is left free, so that both sides of every wrapper's input
# mux, the compares and the select's own change are timed at speed.

source constraints/vox_ports.sdc
