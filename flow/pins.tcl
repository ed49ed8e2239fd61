# Pins by edge: point input west, scatter output east, AXI4-Lite in the
# north gap, clocks, resets, scan and BIST in the south gap.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

set gap_lx [expr {$core_lx + $core_width / 2 - $centre_gap / 2}]
set gap_ux [expr {$core_lx + $core_width / 2 + $centre_gap / 2}]
set gap_span [format "%.3f-%.3f" $gap_lx $gap_ux]

set_io_pin_constraint -pin_names [port_names {pt_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {bev_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region top:$gap_span
set_io_pin_constraint -pin_names [port_names {clk axi_clk rst_n axi_rst_n scan_* bist_*}] -region bottom:$gap_span

place_pins -hor_layers $pin_layers_west_east -ver_layers $pin_layers_north_south -corner_avoidance 5
