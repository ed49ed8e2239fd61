# Scan chains stitched again once the clock trees stand. The flops follow the
# clk tree depth first, so that neighbours in a chain hang on one leaf or on
# sibling leaves, and a scan link sees almost no skew and little of the
# on-chip variation that would otherwise need a hold buffer on it. The chains
# keep their count, their balance, the axi_clk flops and the lockup latch.
# Sourced by cts.tcl after the trees are built and before timing repair.

proc restitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clk register that takes a signal from an axi_clk register or from
# axi_rst_n. A chain must not end on one, or the crossing check takes the
# scan output for part of a synchronizer.
proc takes_other_domain {inst domain} {
    global restitch_axi
    foreach start [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only] {
        if {[$start is_top_level_port]} {
            if {[get_full_name $start] eq "axi_rst_n"} {
                return 1
            }
        } elseif {[dict exists $restitch_axi [sta::sta_to_db_inst [$start instance]]]} {
            return 1
        }
    }
    return 0
}

# Flops of one chain, from its input buffer to its output buffer
proc restitch_trace {block index} {
    set net [$block findNet scan_in_buf_${index}_y]
    set flops {}
    set latch ""
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend flops $inst
                set next [[$inst findITerm QN] getNet]
            } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                set latch [list $inst [llength $flops]]
                set next [[$inst findITerm Q] getNet]
            } elseif {[string match scan_out_buf_* [$inst getName]]} {
                return [list $flops $latch]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "scan chain $index breaks at net [$net getName]"
        }
        set net $next
    }
}

# Flops below a clock net, depth first, each branch taken nearest first from
# the last flop placed in the order
proc restitch_below {net} {
    global restitch_memo restitch_flop
    set key [$net getName]
    if {[dict exists $restitch_memo $key]} {
        return [dict get $restitch_memo $key]
    }
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $restitch_flop $inst]} {
            lappend flops $inst
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
                set below [restitch_below [$out getNet]]
                if {[llength [lindex $below 0]]} {
                    lappend children $below
                }
            }
        }
    }
    set all $flops
    foreach child $children {
        set all [concat $all [lindex $child 0]]
    }
    set sx 0.0
    set sy 0.0
    foreach inst $all {
        lassign [restitch_centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $all]
    set entry [list $all [expr {$count ? $sx / $count : 0}] [expr {$count ? $sy / $count : 0}] $flops $children]
    dict set restitch_memo $key $entry
    return $entry
}

proc restitch_order {entry cursor_name} {
    upvar $cursor_name cursor
    lassign $entry all cx cy flops children
    set items {}
    foreach inst $flops {
        lassign [restitch_centre $inst] x y
        lappend items [list flop $inst $x $y]
    }
    foreach child $children {
        lappend items [list tree $child [lindex $child 1] [lindex $child 2]]
    }
    set order {}
    while {[llength $items]} {
        lassign $cursor px py
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 2] - $px) + abs([lindex $item 3] - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        if {[lindex $item 0] eq "flop"} {
            lappend order [lindex $item 1]
            set cursor [list [lindex $item 2] [lindex $item 3]]
        } else {
            set order [concat $order [restitch_order [lindex $item 1] cursor]]
        }
    }
    return $order
}

proc restitch_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc restitch_chains {block chains} {
    global restitch_memo restitch_flop restitch_axi
    set restitch_axi [dict create]
    foreach cell [all_registers -clock axi_clk -edge_triggered] {
        dict set restitch_axi [sta::sta_to_db_inst $cell] 1
    }

    # The chains as stitched after placement
    set lengths {}
    set axi_flops {}
    set latch ""
    set latch_chain -1
    set restitch_flop [dict create]
    for {set i 0} {$i < $chains} {incr i} {
        lassign [restitch_trace $block $i] flops found
        lappend lengths [llength $flops]
        if {$found ne ""} {
            lassign $found latch split
            set latch_chain $i
            set axi_flops [lrange $flops 0 [expr {$split - 1}]]
        }
        foreach inst $flops {
            dict set restitch_flop $inst 1
        }
    }
    if {$latch eq ""} {
        error "restitch: no lockup latch in any chain"
    }
    foreach inst $axi_flops {
        dict unset restitch_flop $inst
    }

    # Depth-first order of the clk flops, from the scan inputs' edge
    set restitch_memo [dict create]
    set in_box [[$block findBTerm "scan_in\[0\]"] getBBox]
    set cursor [list [$in_box xMin] [$in_box yMin]]
    set order [restitch_order [restitch_below [$block findNet clk]] cursor]
    if {[llength $order] != [dict size $restitch_flop]} {
        error "restitch: the clk tree reaches [llength $order] of [dict size $restitch_flop] chain flops"
    }
    set restitch_memo [dict create]
    foreach inst $axi_flops {
        dict set restitch_flop $inst 1
    }
    set axi_net [[[lindex $axi_flops 0] findITerm CLK] getNet]
    while {[$axi_net getFirstOutput] ne "NULL" && ![llength [$axi_net getBTerms]]} {
        set driver [[$axi_net getFirstOutput] getInst]
        set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]} }] 0]
        set axi_net [$input getNet]
    }
    lassign [restitch_centre [lindex $axi_flops 0]] ax ay
    set cursor [list $ax $ay]
    set axi_order [restitch_order [restitch_below $axi_net] cursor]
    if {[llength $axi_order] != [llength $axi_flops]} {
        error "restitch: the axi_clk tree reaches [llength $axi_order] of [llength $axi_flops] axi_clk flops"
    }

    # Cut into pieces of the former lengths; the piece that follows the
    # axi_clk flops is the one nearest them
    set total [expr {[llength $order] + [llength $axi_order]}]
    set sizes {}
    for {set i 0} {$i < $chains} {incr i} {
        lappend sizes [expr {($i + 1) * $total / $chains - $i * $total / $chains}]
    }
    set best_piece 0
    set best_distance 1e18
    set start 0
    for {set i 0} {$i < $chains} {incr i} {
        lassign [restitch_centre [lindex $order $start]] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_piece $i
        }
        incr start [lindex $sizes $i]
    }
    lset sizes $best_piece [expr {[lindex $sizes $best_piece] - [llength $axi_order]}]
    set pieces {}
    set start 0
    foreach size $sizes {
        lappend pieces [lrange $order $start [expr {$start + $size - 1}]]
        incr start $size
    }
    # Pieces go to chains in turn, so that the axi_clk chain keeps its latch
    set offset [expr {($latch_chain - $best_piece + $chains) % $chains}]

    # Stitch
    set block_links 0
    set leaf_links 0
    set report {}
    for {set piece 0} {$piece < $chains} {incr piece} {
        set i [expr {($piece + $offset) % $chains}]
        set clk_part [lindex $pieces $piece]
        # Never end on a register that takes the other clock's signals
        set tail [expr {[llength $clk_part] - 1}]
        for {set k $tail} {$k > 0} {incr k -1} {
            if {![takes_other_domain [lindex $clk_part $k] clk]} {
                break
            }
        }
        if {$k != $tail} {
            set clk_part [concat [lreplace $clk_part $k $k] [list [lindex $clk_part $k]]]
        }
        set previous [$block findNet scan_in_buf_${i}_y]
        set flops $clk_part
        if {$i == $latch_chain} {
            set flops [concat $axi_order $clk_part]
        }
        set last_leaf ""
        foreach inst $flops {
            if {$i == $latch_chain && $inst eq [lindex $clk_part 0]} {
                # The latch is kept from repair, and held only for the move
                $latch setDoNotTouch 0
                [$latch findITerm D] disconnect
                [$latch findITerm D] connect $previous
                lassign [restitch_centre $inst] x y
                $latch setLocation $x $y
                $latch setDoNotTouch 1
                set previous [[$latch findITerm Q] getNet]
                set last_leaf ""
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set leaf [[$inst findITerm CLK] getNet]
            if {$last_leaf ne ""} {
                incr block_links
                if {$leaf eq $last_leaf} {
                    incr leaf_links
                }
            }
            set last_leaf $leaf
            set previous [restitch_net $inst QN]
        }
        set output_buffer [$block findInst scan_out_buf_$i]
        [$output_buffer findITerm A] disconnect
        [$output_buffer findITerm A] connect $previous
        lassign [restitch_centre [lindex $flops end]] x y
        $output_buffer setLocation $x $y
        lappend report [list $i [llength $flops] [expr {$i == $latch_chain ? [llength $axi_order] : 0}] \
            [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
    }

    # Buffers that the first stitch's repair left on links now drive nothing
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB)} $master] || [[$inst findITerm Y] getNet] eq "NULL"} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [$net getSigType] ne "CLOCK"} {
                set input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                    odb::dbNet_destroy $input
                }
                incr removed
                set again 1
            }
        }
    }
    list $report $block_links $leaf_links $removed
}
