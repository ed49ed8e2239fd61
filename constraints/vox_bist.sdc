# Memory BIST at speed: core at 1.0 GHz, AXI4-Lite at 500 MHz
set core_period 1000
set axi_period 2000
source constraints/vox_clocks.sdc

# Scan shift is off while BIST runs, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# The BIST select is left free, so that both sides of every wrapper's input
# mux, the compares and the select's own change are timed at 1.0 GHz.

set pt_budget 450
set bev_budget 650
set axi_budget 800
set misc_budget 500
source constraints/vox_ports.sdc
