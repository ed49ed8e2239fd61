# Macro rows along the north and south edges, west to east in data-flow order:
# binning tables, the sector window's ring and sums, then the encoder's
# weights and pool and the scatter's centre table. Pairs stand back to back
# (R0 has its pins on the west edge, MY on the east), so every pin edge faces
# a vertical channel. The centre gap takes the AXI4-Lite slave in the north
# row and the clock, reset, scan and BIST pins in the south row.
set north_row {
    {u_az_mem MY} channel
    {u_ring_mem0 R0} {u_ring_mem1 MY} channel
    {u_ring_mem2 R0} {u_ring_mem3 MY} gap
    {u_sum_mem0 R0} {u_sum_mem1 MY} channel
    {u_wgt_mem R0} {u_pool_mem0 MY} channel
    {u_pool_mem1 R0}
}
set south_row {
    {u_beam_mem MY} channel
    {u_ring_mem4 R0} {u_ring_mem5 MY} channel
    {u_ring_mem6 R0} {u_ring_mem7 MY} gap
    {u_sum_mem2 R0} {u_sum_mem3 MY} channel
    {u_pool_mem2 R0} {u_pool_mem3 MY} channel
    {u_ctr_mem R0}
}

# The one macro whose instance path holds this wrapper name
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc place_row {row y_edge} {
    global core_lx core_width edge_channel centre_gap min_channel site_width macro_y_grid macro_openings
    set dbu [[ord::get_db_block] getDefUnits]
    set macro_width 0.0
    set channels 0
    foreach item $row {
        if {$item eq "channel"} {
            incr channels
        } elseif {$item ne "gap"} {
            set master [[find_macro [lindex $item 0]] getMaster]
            set macro_width [expr {$macro_width + double([$master getWidth]) / $dbu}]
        }
    }

    # Each opening's width, the edge channels first and last
    set channel [expr {($core_width - 2 * $edge_channel - $centre_gap - $macro_width) / $channels}]
    set openings [list $edge_channel]
    foreach item $row {
        if {$item eq "channel"} {
            lappend openings $channel
        } elseif {$item eq "gap"} {
            lappend openings $centre_gap
        }
    }
    lappend openings $edge_channel
    if {[llength $macro_openings]} {
        if {[llength $macro_openings] != [llength $openings]} {
            error "macro row: [llength $macro_openings] openings given for [llength $openings]"
        }
        set openings $macro_openings
    }
    set total [expr {$macro_width + [tcl::mathop::+ {*}$openings]}]
    if {abs($total - $core_width) > 0.01} {
        error [format "macro row: macros and openings take %.3f um of a %.3f um core" $total $core_width]
    }
    foreach width [lrange $openings 1 end-1] {
        if {$width < $min_channel} {
            error [format "macro row: an opening of %.2f um, under %.2f" $width $min_channel]
        }
    }

    set x [expr {$core_lx + [lindex $openings 0]}]
    set opening 1
    set snap 1
    foreach item $row {
        if {$item in {channel gap}} {
            set x [expr {$x + [lindex $openings $opening]}]
            incr opening
            set snap 1
            continue
        }
        lassign $item name orientation
        set inst [find_macro $name]
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        # A pair starts on a site and its second macro abuts the first. The
        # north row is held inside the core on the M4 track grid, where
        # place_macro would round it up.
        if {$snap} {
            set x [expr {round($x / $site_width) * $site_width}]
            set snap 0
        }
        if {$y_edge eq "north"} {
            set y [expr {floor(([lindex $::core_box 3] - $height) / $macro_y_grid + 1e-6) * $macro_y_grid}]
        } else {
            set y [lindex $::core_box 1]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
    return [lrange $openings 1 end-1]
}

# Macros placed by an earlier pass are lifted first, so none is in the way
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
    }
}
set core_box [list $core_lx $core_ly $core_ux $core_uy]
set north_channel [place_row $north_row north]
set south_channel [place_row $south_row south]
puts "macro row openings: north $north_channel um, south $south_channel um"
