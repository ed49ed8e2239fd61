# Placement: timing-driven global placement, port buffers, repair at the slow
# corner, detailed placement
source flow/load.tcl
set build $::env(FLOW_BUILD)

read_db $build/pdn/vox.odb
read_sdc constraints/vox_func.sdc
if {![check_setup -unconstrained_endpoints]} {
    error "the constraints leave endpoints unconstrained"
}
source $platform/setRC.tcl
dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# The platform's clock wire value is that of the lower layers; the tree will
# run on M5.
set_wire_rc -clock -layer M5

# A macro's own clock gate stays beside the macro's clock pin while the rest
# is placed, and is legalized with it afterwards. It drives the macro's pin
# in its strongest size, which repair may not change.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICGx*_ASAP7_75t_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set gate [$driver getInst]
    set box [[$inst findITerm clk] getBBox]
    set macro_box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - 2 * $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + $dbu}]
    }
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    $gate setDoNotTouch 1
    $gate setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus FIRM
    lappend macro_gates $gate
}

global_placement -timing_driven -density $place_density
foreach gate $macro_gates {
    $gate setPlacementStatus PLACED
}
puts "placement: [llength $macro_gates] macro clock gates held at their macros' clock pins"

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# Scan stitching rewires the gates' test enables; the tree stage holds them
# again
foreach gate $macro_gates {
    $gate setDoNotTouch 0
}

# Spare cells beside the control units' cells, which repair has moved to
# where they stay, legalized with the rest
source flow/spares.tcl
detailed_placement
check_placement

# Supplies of the cells that placement added
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

file mkdir $build/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/place/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $build/place/hold.rpt
set summary [open $build/place/summary.rpt w]
foreach clock {clk axi_clk} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
    puts $summary [format "%s worst setup slack %.1f ps" $clock [get_property [lindex $paths 0] slack]]
}
puts $summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
puts $summary [format "worst hold slack at the fast corner %.1f ps, before the clock tree" [worst_slack -min -corner fast]]
close $summary
report_design_area > $build/place/area.rpt

write_db $build/place/vox.odb
write_def $build/place/vox.def
write_verilog $build/place/vox.v
