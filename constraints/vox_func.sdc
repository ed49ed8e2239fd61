# Functional mode at the speed grade's clocks: core at 1.0 GHz and AXI4-Lite
# at 500 MHz for the 1.0 GHz block
source constraints/vox_grades.sdc
source constraints/vox_clocks.sdc

# Scan shift is off in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# The SRAM wrappers take the datapath's requests, not the BIST controller's.
set_case_analysis 0 $bist_select

source constraints/vox_ports.sdc
