# Pins in bands beside their buses: point input west, scatter output east,
# AXI4-Lite in the north gap, clocks, resets, scan and BIST in the south gap.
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

# The placer's region for a band {edge from to}. A band must lie on its edge
# and face no macro, so that every pin opens into a channel.
proc band_region {band} {
    lassign $band edge from to
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    if {$edge in {west east}} {
        set length [expr {double([$die yMax]) / $dbu}]
    } else {
        set length [expr {double([$die xMax]) / $dbu}]
    }
    if {!($from >= 0 && $from < $to && $to <= $length)} {
        error "pin band $band does not lie on the $edge edge"
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$edge in {west east}} {
            set low [expr {double([$box yMin]) / $dbu}]
            set high [expr {double([$box yMax]) / $dbu}]
        } else {
            set low [expr {double([$box xMin]) / $dbu}]
            set high [expr {double([$box xMax]) / $dbu}]
        }
        if {$low < $to && $high > $from} {
            error "pin band $band faces macro [$inst getName]"
        }
    }
    set side [dict get {west left east right north top south bottom} $edge]
    return [format "%s:%.3f-%.3f" $side $from $to]
}

# Unread inputs (pt_data[47:43]) have no load to pull them, so without a
# band the placer parks them at the far ends of their edge.
set_io_pin_constraint -pin_names [port_names {pt_*}] -region [band_region $point_pin_band]
set_io_pin_constraint -pin_names [port_names {bev_*}] -region [band_region $scatter_pin_band]
set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region [band_region $axi_pin_band]
set_io_pin_constraint -pin_names [port_names {clk axi_clk rst_n axi_rst_n scan_* bist_*}] -region [band_region $system_pin_band]

place_pins -hor_layers $pin_layers_west_east -ver_layers $pin_layers_north_south -corner_avoidance 5
