# Functional mode: core at 1.0 GHz, AXI4-Lite at 500 MHz
set core_period 1000
set axi_period 2000
source constraints/vox_clocks.sdc

# Scan shift is off in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# The SRAM wrappers take the datapath's requests, not the BIST controller's.
set_case_analysis 0 $bist_select

set pt_budget 450
set bev_budget 650
set axi_budget 800
set misc_budget 500
source constraints/vox_ports.sdc
