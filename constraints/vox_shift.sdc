# Scan shift at 100 MHz on both clocks
set core_period 10000
set axi_period 10000
source constraints/vox_clocks.sdc

# scan_en is left free, so that its own change into every scan flop and
# clock gate is timed at the shift period with the port budget below.

set pt_budget 4000
set bev_budget 4000
set axi_budget 4000
set misc_budget 4000
source constraints/vox_ports.sdc
