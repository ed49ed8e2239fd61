# Scan shift at 100 MHz on both clocks
set core_period 10000
set axi_period 10000
source constraints/vox_clocks.sdc

# Every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

set pt_budget 4000
set bev_budget 4000
set axi_budget 4000
set misc_budget 4000
source constraints/vox_ports.sdc
