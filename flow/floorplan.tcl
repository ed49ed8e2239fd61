# Floorplan: outline, macros, pins, taps and scan flops
source flow/load.tcl
set build $::env(FLOW_BUILD)

read_verilog $build/synth/vox_synth.v
link_design vox
read_sdc constraints/vox_func.sdc
if {![check_setup -unconstrained_endpoints]} {
    error "the constraints leave endpoints unconstrained"
}
source $platform/setRC.tcl
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp $scan_twin_pattern $name -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core of 2:1 on whole rows, sized from the cells, the macros and the taps,
# or of the frozen rows and width.
# The taps depend on how the macros cut the rows, so the first pass counts
# them and the second sizes the core with that count.
set site_master [lindex [lmap lib [$db getLibs] { $lib findSite $site }] 0]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set taps_area 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $taps_area) / ($core_utilization / 100.0)}]
    set rows [expr {int(round(sqrt($core_area * $core_aspect) / $row_height / 2.0)) * 2}]
    if {$frozen_rows > 0} {
        set rows $frozen_rows
    }
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$core_height / $core_aspect}]
    if {$frozen_core_width > 0} {
        set core_width $frozen_core_width
    }
    set core_lx $core_margin
    set core_ly $core_margin
    set core_ux [expr {$core_lx + $core_width}]
    set core_uy [expr {$core_ly + $core_height}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
        -core_area [list $core_lx $core_ly $core_ux $core_uy]
    source $platform/openRoad/make_tracks.tcl
    source flow/macros.tcl
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo

    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} {
            lappend taps $inst
        }
    }
    set counted [expr {[llength $taps] * $tap_area}]
    set utilization [expr {100.0 * ($cell_area + $macro_area + $counted) / $core_width / $core_height}]
    puts [format "pass %d: core %.3f x %.3f um, %d rows, %d taps, utilization %.2f%%" \
        $pass $core_width $core_height $rows [llength $taps] $utilization]
    if {$pass == 2 || abs($utilization - $core_utilization) < 0.1} {
        break
    }
    foreach inst $taps {
        odb::dbInst_destroy $inst
    }
    set taps_area $counted
}
puts [format "cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $counted]

source flow/pins.tcl

source flow/scan_swap.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/floorplan
write_db $build/floorplan/vox.odb
write_def $build/floorplan/vox.def
