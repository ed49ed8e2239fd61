# Synthesis of the block with gatesyn: gatesyn tools/synth.tcl OUT_DIR SDC RTL...
# Run from the repository root, so that the SDC finds its shared pieces.
lassign $argv out_dir sdc
set rtl [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7

# Slow corner, all three Vt, macros last
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Cells the layout can't use, flops without a scan twin, and scan flops,
# which the layout swaps in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

set_thread_count 8
set_design_rules -same_polarity

# Every register of the source keeps its name, for equivalence and scan
set_register_policy keep
set_keep_registers

set_clock_gating -cells ICGx1_ASAP7_75t_R

# The resets reach each register through one gate at its data pin. Mixed into
# the logic cones, the reset's 500 ps port budget lands deep in long paths such
# as the register read mux. The gates also clear unknown values in a
# four-state simulation of the netlist.
set_reset_inputs {rst_n axi_rst_n}
set_reset_gates

# One module a unit, so the netlist's names tell where each cell belongs
set units {vox_axi vox_regs vox_bin vox_win vox_enc vox_scat vox_mbist}
set_keep_hierarchy $units

read_rtl -top vox $rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize

file mkdir $out_dir
write_netlist -flat -paths $out_dir/vox_synth.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt

# Cells by unit, from the usage report's module sections
set usage [open $out_dir/cell_usage.rpt]
set text [read $usage]
close $usage
set instances {vox_axi u_axi vox_regs u_regs vox_bin u_bin vox_win u_win vox_enc u_enc vox_scat u_scat vox_mbist u_mbist}
set report [open $out_dir/units.rpt w]
puts $report [format "%-10s %-10s %8s %12s" unit module cells "area um2"]
foreach {module instance} $instances {
    set pattern [format {=== %s ===\n.*?\n\s+(\d+)\s+(\S+) cells} $module]
    if {![regexp $pattern $text -> cells area]} {
        error "no cell count for $module"
    }
    puts $report [format "%-10s %-10s %8d %12.1f" $instance $module $cells $area]
}
if {![regexp {=== design hierarchy ===\n\s+(\d+)\s+(\S+) cells} $text -> cells area]} {
    error "no total cell count"
}
puts $report [format "%-10s %-10s %8d %12.1f" total vox $cells $area]
close $report
