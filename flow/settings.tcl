# Layout settings, by stage of the flow

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef]

# The macros have a typical view only, which stands in at both corners.
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib]
set corner_tags {slow SS fast FF}
set vts {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Floorplan
# Utilization counts standard cells, taps and macros over the core, with every
# flop counted as its scan twin.
set core_utilization 52.0

# Rows of the outline, frozen at RTL freeze (bcb0e6d, 52% at the first
# placement of the scan netlist); 0 would size it from the
# netlist
set frozen_rows 702
set core_aspect 0.5
# Core width in um; 0 gives the core of core_aspect
set frozen_core_width 0
set core_margin 2.16
set macro_halo 2.0
set macro_y_grid 0.048
set edge_channel 15.0
set centre_gap 40.0
set min_channel 15.0
# Width in um of each opening of a macro row, west to east (edge channel,
# channels and gap as the row meets them, edge channel); empty gives equal
# channels between edge_channel and centre_gap
set macro_openings {}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}
# Each interface's pins keep to a band {edge from to}, in um along the edge
# from the die's south-west corner. The point and scatter buses cross the
# channel between the macro rows (86.16 to 107.66 um), and the AXI4-Lite,
# clock, reset, scan and BIST pins sit in the centre gap of their macro row
# (171.68 to 211.68 um). Each band is that opening, rounded inward to 0.1 um.
set point_pin_band {west 86.2 107.6}
set scatter_pin_band {east 86.2 107.6}
set axi_pin_band {north 171.7 211.6}
set system_pin_band {south 171.7 211.6}
# The north and south pins move as one group by this much in um from their
# place in PIN_DEF, with the centre gap; a multiple of 0.192 um keeps them on
# the M5 and M7 tracks
set pin_shift_north_south 0

# Scan
set scan_enable_port scan_en
set scan_twin_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}

# Power grid
set rail_width 0.018
set row_pair_pitch 0.54
set m5_strap_pitch 5.4
set m6_strap_pitch 10.8
set m5_strap_width 0.12
set m6_strap_width 0.288
set mesh_width 1.6
set mesh_pitch 21.6
# The M8 straps lie midway between M6 straps (at 2.7 um and every 5.4 um
# after), where the M5 to M8 via stacks clear them
set mesh_offset 5.4

# M8 and M9 lack resistance in the kit's RC file; the extraction rules give these.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Via pitches that keep the deck's spacing on V5 to V7, and on V8
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114

# Rows of cuts in the M5 to M8 stack. Its landings on M6 and M7 are as long as
# the cut array, so eight rows keep the M6 landing at 0.6 um, inside the
# deck's 0.64 um limit across M6. The V6 and V7 arrays then have equal
# length, so the M7 landing also covers the end cuts of V7.
set m5_m8_max_rows 8

# Placement
set signal_layers M2-M7
set clock_layers M5-M7
set place_density 0.62
set setup_margin 10
set threads 8

# Spare cells
# Late fixes land in the register bank, the AXI4-Lite port, the BIST
# controller and the window control, so a cluster of spares goes beside
# their cells in every tile of the core that holds enough of them. The mix
# is given as master and count per cluster; the gates' inputs go to the
# cluster's tie cell.
set spare_units {u_regs u_axi u_mbist u_win}
set spare_mix {INVx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2 XNOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 30
set spare_min_cells 2
set spare_pin_clearance 10
# Largest Manhattan distance in um from a control unit's cell to a spare of
# each function, and the spares' share of the placed cells in percent
set spare_reach 90
set spare_reach_margin 15
set spare_share {0.7 1.3}

# Scan chains
# The BIST mode's case analysis names the output of this buffer, which every
# later stage keeps.
set bist_select_cell u_mbist.u_bist_sel_buf
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_R
# Largest cluster and its buffer, from the enable pins up
set scan_enable_levels {64 BUFx4_ASAP7_75t_R 8 BUFx8_ASAP7_75t_R 8 BUFx12_ASAP7_75t_R}
set scan_enable_root BUFx16f_ASAP7_75t_R

# Clock tree
# SLVT tree cells: every register sits behind seven levels, so the tree's
# own delay sets the latency, and the faster cells take 38 ps out of it at
# SS for about 1,000 cells' leakage. Clusters of up to 20 sinks within 60 um
# drive the clock gates and registers.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 60
set clock_max_skew 15
# axi_clk is delayed at its root in steps of one cell while its registers
# are this much earlier than clk's
set axi_delay_cell BUFx4_ASAP7_75t_L
set axi_balance_step 10
# The macros' clock comes this much ahead of the registers' mean at the slow
# corner, about 50 ps at the fast one, which covers their 50 ps input hold.
set macro_clock_advance 80
set macro_clock_buffer BUFx12_ASAP7_75t_SL
# A clock pin farther than this from the core's middle band, in um, gets a
# feed buffer in the band
set macro_feed_buffer BUFx12_ASAP7_75t_SL
set macro_feed_distance 30
# First guess of the buffers' delay, the reach to a tap in um, and the aim's
# tolerance, in ps
set macro_buffer_delay 60
# With the faster SLVT tree, the taps within 30 um of the corner macros came
# too late for any advance, so the reach is 60 um and the macro buffers are
# SLVT like the tree.
set macro_tap_reach 60
set macro_clock_tolerance 10
# The macro's own clock gate: the RTL's ICGx1 took 190 ps into the 25 fF
# clock pin, with a 390 ps slew; this one takes 26 ps, with 30 ps.
set macro_gate_cell ICGx8DC_ASAP7_75t_SL
set hold_margin 10
# Options of setup and hold repair once the tree is built. Hold repair on
# the tree's estimated wires pads only the ends under the margin: the hold
# stage repairs again on the routed layout's extracted wires, and padding
# every end here left 187 buffers that those wires did not need.
set tree_setup_repair {}
set tree_hold_repair -hold_missed_only
# A hold buffer's path counts as skewed by the tree where its capture clock
# comes later than its launch clock by more than the tree's skew bound.
set hold_skew_bound $clock_max_skew
# scan_en changes only in shift, at 10 ns; the flow times its setup at the
# functional period as well, unless this is 0. Sign-off times each mode.
set scan_enable_at_speed 1
# The scan links' own hold margin, where it is smaller than the others'
set scan_hold_margin $hold_margin

# Routing
# Global routing capacity taken off by layer, {LAYERS SHARE ...}
set route_layer_adjustments {}
# Detailed routing starts only from this worst setup slack, in ps
set route_start_slack -30

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A speed grade's own settings, over the ones above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
