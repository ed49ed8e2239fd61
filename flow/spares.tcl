# Spare cells: one cluster of the mix beside the control units' cells in
# every tile of the core that holds enough of them, sourced after global
# placement so that the cells' places are known
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set clearance [expr {round($spare_pin_clearance * $dbu)}]
set unit_pattern "^([join $spare_units |])\\."

# Pin bands, as boxes grown by the clearance
set keep_out {}
foreach band [list $point_pin_band $scatter_pin_band $axi_pin_band $system_pin_band] {
    lassign $band edge low high
    set low [expr {round($low * $dbu) - $clearance}]
    set high [expr {round($high * $dbu) + $clearance}]
    switch $edge {
        west { lappend keep_out [list [$die xMin] $low [expr {[$die xMin] + $clearance}] $high] }
        east { lappend keep_out [list [expr {[$die xMax] - $clearance}] $low [$die xMax] $high] }
        south { lappend keep_out [list $low [$die yMin] $high [expr {[$die yMin] + $clearance}]] }
        north { lappend keep_out [list $low [expr {[$die yMax] - $clearance}] $high [$die yMax]] }
    }
}

proc in_keep_out {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Registers on axi_clk, so that each cluster's flops take the clock of the
# registers beside them
set on_axi_clk {}
foreach cell [all_registers -clock axi_clk -edge_triggered] {
    dict set on_axi_clk [sta::sta_to_db_inst $cell] 1
}

# Control units' cells by tile
set tiles {}
foreach inst [$block getInsts] {
    if {![regexp $unit_pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[in_keep_out $x $y]} {
        continue
    }
    set tile [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend tiles $tile $inst
}

# The cluster's anchor is the unit cell nearest the centroid of its tile's
# unit cells, which lies in the rows whatever macro the tile touches.
set anchors {}
foreach tile [lsort -dictionary [dict keys $tiles]] {
    set cells [dict get $tiles $tile]
    if {[llength $cells] < $spare_min_cells} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set axi 0
    set flops 0
    foreach inst $cells {
        set box [$inst getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        if {[[$inst getMaster] isSequential]} {
            incr flops
            if {[dict exists $on_axi_clk $inst]} {
                incr axi
            }
        }
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set best {}
    set best_distance {}
    foreach inst $cells {
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set clock [expr {$flops > 0 && 2 * $axi > $flops ? "axi_clk" : "clk"}]
    lappend anchors [list $best $clock]
}

# A unit cell beyond the reach of every anchor so far becomes an anchor
# itself, the farthest first. The reach is shortened by a margin because
# cells still move in repair, the clock tree and legalization.
set cover [expr {round(($spare_reach - $spare_reach_margin) * $dbu)}]
set unit_cells {}
dict for {tile cells} $tiles {
    foreach inst $cells {
        set box [$inst getBBox]
        lappend unit_cells [list [$box xMin] [$box yMin] $inst]
    }
}
while 1 {
    set points [lmap anchor $anchors {
        set box [[lindex $anchor 0] getBBox]
        list [$box xMin] [$box yMin]
    }]
    set farthest {}
    set farthest_distance 0
    foreach cell $unit_cells {
        lassign $cell x y inst
        set nearest {}
        foreach point $points {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest_distance} {
            set farthest $inst
            set farthest_distance $nearest
        }
    }
    if {$farthest_distance <= $cover} {
        break
    }
    set clock [expr {[dict exists $on_axi_clk $farthest] ? "axi_clk" : "clk"}]
    lappend anchors [list $farthest $clock]
    puts [format "spares: cluster added at %s, %.1f um from the others" [$farthest getName] [expr {$farthest_distance / double($dbu)}]]
}

# Function of a master for the instance name
proc spare_function {master} {
    if {[regexp {^SDFH} $master]} {
        return flop
    }
    regexp {^([A-Z]+[0-9]*)x} $master -> base
    return [string tolower $base]
}

# Each cluster in one row from its anchor eastwards; detailed placement
# legalizes it among the cells already there. Gate inputs and the flops' data
# go to the cluster's tie cell, gates are held against repair, and the flops
# stay free so that the tree reaches them and the chains take them in.
set scan_enable [$block findNet $scan_enable_port]
set cluster 0
set spare_count 0
foreach anchor $anchors {
    lassign $anchor anchor_inst clock
    set x [[$anchor_inst getBBox] xMin]
    set y [[$anchor_inst getBBox] yMin]
    set orient [$anchor_inst getOrient]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_net]
    [$tie findITerm L] connect $tie_net
    set placed [list $tie]

    foreach {master count} $spare_mix {
        set function [spare_function $master]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${function}_${index}]
            if {$function eq "flop"} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                [$inst findITerm SE] connect $scan_enable
                set own [odb::dbNet_create $block spare_${cluster}_${function}_${index}_qn]
                [$inst findITerm QN] connect $own
                [$inst findITerm SI] connect $own
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend placed $inst
        }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr spare_count
    }
    incr cluster
}
puts "spares: $cluster clusters, $spare_count cells"
