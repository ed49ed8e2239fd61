# Drivers, loads, derates and port budgets, in ps and fF. The mode file sets
# the budgets (pt_budget, bev_budget, axi_budget, misc_budget), at speed from
# the speed grade's figures in vox_grades.sdc.

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which stands in at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Point input, west edge
set pt_inputs [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$core_clock -max $pt_budget $pt_inputs
set_input_delay {*}$core_clock -min 0 $pt_inputs
set_output_delay {*}$core_clock -max $pt_budget [get_ports pt_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pt_ready]

# Scatter output, east edge
set bev_outputs [get_ports {bev_valid bev_data[*] bev_tag[*] bev_last}]
set_input_delay {*}$core_clock -max $bev_budget [get_ports bev_ready]
set_input_delay {*}$core_clock -min 0 [get_ports bev_ready]
set_output_delay {*}$core_clock -max $bev_budget $bev_outputs
set_output_delay {*}$core_clock -min 0 $bev_outputs

# AXI4-Lite, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max $axi_budget $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $axi_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Resets, scan and BIST, south edge
set axi_reset [get_ports axi_rst_n]
set core_inputs [get_ports {rst_n bist_start scan_en scan_in[*]}]
set core_outputs [get_ports {bist_done bist_fail scan_out[*]}]
set_input_delay {*}$axi_clock -max $misc_budget $axi_reset
set_input_delay {*}$axi_clock -min 0 $axi_reset
set_input_delay {*}$core_clock -max $misc_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $misc_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
