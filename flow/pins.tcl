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

# Every pin at its exact position in an earlier layout's DEF, for a layout
# that must keep another's pins. The DEF must have every port, and this die
# or one of the same height. On a narrower or wider die the east pins keep
# their heights on the east edge, and the north and south pins move by
# shift um as one group.
proc pins_from_def {path {shift 0}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDefUnits]
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $dbu} {
        error "pins_from_def: $path is not in $dbu units a micron"
    }
    set die [$block getDieArea]
    if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> dx0 dy0 dx1 dy1]
        || [list $dx0 $dy0 $dy1] ne [list [$die xMin] [$die yMin] [$die yMax]]} {
        error "pins_from_def: the die of $path differs from this one in its origin or height"
    }
    set east_shift [expr {[$die xMax] - $dx1}]
    set group_shift [expr {round($shift * $dbu)}]
    if {$east_shift != 0 && $group_shift == 0} {
        error "pins_from_def: the die of $path differs from this one in width, and no north and south shift is given"
    }
    if {$group_shift % 192 != 0} {
        error "pins_from_def: a north and south shift of $shift um is off the 0.192 um grid"
    }
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
        error "pins_from_def: $path has no PINS section"
    }
    # One entry a pin, each ending with a semicolon; the supply pins come
    # with the power grid
    set pattern {^\s*- (\S+) \+ NET \S+.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)\s*$}
    set placed 0
    set supplies 0
    foreach entry [lrange [split $section ";"] 0 end-1] {
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
            incr supplies
            continue
        }
        if {![regexp -- $pattern $entry -> name layer_name x0 y0 x1 y1 x y orient]} {
            error "pins_from_def: unread pin entry in $path: [string trim $entry]"
        }
        set name [string map {\\ {}} $name]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins_from_def: $path has pin $name, which this design lacks"
        }
        if {$orient ne "N"} {
            error "pins_from_def: pin $name has orientation $orient"
        }
        if {$x > $dx1 - 100} {
            incr x $east_shift
        } elseif {$y < 100 || $y > $dy1 - 100} {
            incr x $group_shift
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pins_from_def: pin $name is on an unknown layer $layer_name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    set ports [llength [$block getBTerms]]
    if {$placed + $supplies != $count || $placed != $ports} {
        error "pins_from_def: $placed signal and $supplies supply pins read of $count in $path, for $ports ports"
    }
    puts "pins_from_def: $placed pins from $path, north and south moved by $shift um, east by [expr {double($east_shift) / $dbu}] um"
}

if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    pins_from_def $::env(PIN_DEF) $pin_shift_north_south
    return
}

# Unread inputs (pt_data[47:43]) have no load to pull them, so without a
# band the placer parks them at the far ends of their edge.
set_io_pin_constraint -pin_names [port_names {pt_*}] -region [band_region $point_pin_band]
set_io_pin_constraint -pin_names [port_names {bev_*}] -region [band_region $scatter_pin_band]
set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region [band_region $axi_pin_band]
set_io_pin_constraint -pin_names [port_names {clk axi_clk rst_n axi_rst_n scan_* bist_*}] -region [band_region $system_pin_band]

place_pins -hor_layers $pin_layers_west_east -ver_layers $pin_layers_north_south -corner_avoidance 5
