# Memory BIST at speed: core at 1.0 GHz, AXI4-Lite at 500 MHz
set core_period 1000
set axi_period 2000
source constraints/vox_clocks.sdc

# Scan shift is off while BIST runs, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# The SRAM wrappers take the BIST controller's requests, so the March paths
# into the macros and the compares behind them are timed.
set_case_analysis 1 $bist_select

set pt_budget 450
set bev_budget 650
set axi_budget 800
set misc_budget 500
source constraints/vox_ports.sdc
