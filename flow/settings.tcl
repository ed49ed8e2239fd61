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

# Rows of the outline once it is frozen at RTL freeze; 0 sizes it from the
# netlist
set frozen_rows 0
set core_aspect 0.5
set core_margin 2.16
set macro_halo 2.0
set macro_y_grid 0.048
set edge_channel 15.0
set centre_gap 40.0
set min_channel 15.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layers_west_east {M4 M6}
set pin_layers_north_south {M5 M7}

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

# M8 and M9 lack resistance in the kit's RC file; the extraction rules give these.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Via pitches that keep the deck's spacing on V5 to V7, and on V8
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114

# Placement
set signal_layers M2-M7
set clock_layers M5-M7
set place_density 0.62
set setup_margin 10
set threads 8
