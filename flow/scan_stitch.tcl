# Scan chains stitched by location after the first placement, a lockup latch
# where a chain leaves the axi_clk flops, and a buffer tree on scan_en
source flow/load.tcl
set build $::env(FLOW_BUILD)

read_db $build/place/vox.odb
read_sdc constraints/vox_func.sdc
set_dont_touch [get_cells $bist_select_cell]
source $platform/setRC.tcl
dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Scan flops by clock domain, classified before the netlist changes
set domain_of {}
foreach cell [all_registers -clock axi_clk -edge_triggered] {
    dict set domain_of [sta::sta_to_db_inst $cell] axi_clk
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![dict exists $domain_of $inst]} {
            dict set domain_of $inst clk
        }
        lassign [centre $inst] x y
        lappend flops [list $x $y $inst [dict get $domain_of $inst]]
    }
}
set flop_count [llength $flops]
puts "scan: $flop_count flops, [llength [lsearch -all -exact -index 3 $flops axi_clk]] on axi_clk"

# Registers that take a signal from the other clock's registers or reset
# port. A chain must not end on one, or the crossing check takes the scan
# output for part of a synchronizer.
proc takes_other_domain {inst domain} {
    global domain_of
    set reset [expr {$domain eq "clk" ? "axi_rst_n" : "rst_n"}]
    foreach start [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only] {
        if {[$start is_top_level_port]} {
            if {[get_full_name $start] eq $reset} {
                return 1
            }
            continue
        }
        set other [sta::sta_to_db_inst [$start instance]]
        if {[dict exists $domain_of $other] && [dict get $domain_of $other] ne $domain} {
            return 1
        }
    }
    return 0
}

# Sixteen groups of equal count: eight columns of equal count from west to
# east, each split at its median height. Chain i takes group i.
set chains $scan_chains
set columns [expr {$chains / 2}]
set by_x [lsort -real -index 0 $flops]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $flop_count / $columns}]
    set last [expr {($column + 1) * $flop_count / $columns - 1}]
    set by_y [lsort -real -index 1 [lrange $by_x $first $last]]
    set half [expr {[llength $by_y] / 2}]
    lappend groups [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]
}

# All axi_clk flops go into the group that holds most of them, which gives
# clk flops to the groups that they came from, nearest first, so a chain
# crosses between the clocks once.
set axi_group 0
set most -1
for {set i 0} {$i < $chains} {incr i} {
    set count [llength [lsearch -all -exact -index 3 [lindex $groups $i] axi_clk]]
    if {$count > $most} {
        set most $count
        set axi_group $i
    }
}
for {set i 0} {$i < $chains} {incr i} {
    if {$i == $axi_group} {
        continue
    }
    set group [lindex $groups $i]
    set strays [lsearch -all -inline -exact -index 3 $group axi_clk]
    if {![llength $strays]} {
        continue
    }
    set kept [lsearch -all -inline -exact -index 3 $group clk]
    set xs [lmap item $kept { lindex $item 0 }]
    set ys [lmap item $kept { lindex $item 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set home [lindex $groups $axi_group]
    set ranked {}
    foreach item $home {
        if {[lindex $item 3] eq "clk"} {
            lappend ranked [list [expr {hypot([lindex $item 0] - $cx, [lindex $item 1] - $cy)}] $item]
        }
    }
    set given [lmap pair [lrange [lsort -real -index 0 $ranked] 0 [expr {[llength $strays] - 1}]] { lindex $pair 1 }]
    foreach item $given {
        set home [lsearch -all -inline -not -exact $home $item]
    }
    lset groups $axi_group [concat $home $strays]
    lset groups $i [concat $kept $given]
}

# Order in a group: a serpentine over bands about as high as the mean
# distance between flops, from the south up
proc serpentine {items} {
    if {[llength $items] < 2} {
        return $items
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
    set band [expr {max(1.0, sqrt(double($width) * $height / [llength $items]))}]
    set keyed {}
    foreach item $items {
        set row [expr {int(([lindex $item 1] - $y0) / $band)}]
        set key [expr {$row % 2 ? -[lindex $item 0] : [lindex $item 0]}]
        lappend keyed [list $row $key $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Stitch each chain: scan_in[i], its input buffer, the flops in order (the
# axi_clk flops first, then a lockup latch), the output buffer, scan_out[i]
set scan_enable [$block findNet $scan_enable_port]
set report_lines {}
set chain_lists {}
set lockups {}
for {set i 0} {$i < $chains} {incr i} {
    set group [lindex $groups $i]
    set order [concat \
        [serpentine [lsearch -all -inline -exact -index 3 $group axi_clk]] \
        [serpentine [lsearch -all -inline -exact -index 3 $group clk]]]

    # Never end on a register that takes the other clock's signals
    set tail [expr {[llength $order] - 1}]
    for {set k $tail} {$k > 0} {incr k -1} {
        lassign [lindex $order $k] x y inst domain
        if {![takes_other_domain $inst $domain]} {
            break
        }
    }
    if {$k != $tail} {
        set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    }

    set in_port [$block findBTerm "scan_in\[$i\]"]
    set out_port [$block findBTerm "scan_out\[$i\]"]
    set in_net [$in_port getNet]
    set out_net [$out_port getNet]

    # Input buffer at the pin
    set box [$in_port getBBox]
    set input_buffer [new_cell $scan_port_buffer scan_in_buf_$i [$box xMin] [$box yMax]]
    [$input_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buf_${i}_y]
    [$input_buffer findITerm Y] connect $previous
    set previous_domain [lindex $order 0 3]
    set names {}
    foreach item $order {
        lassign $item x y inst domain
        if {$domain ne $previous_domain} {
            # The latch opens while the launching clock is low, so the next
            # flop's capture edge can't race the data.
            set latch [new_cell $lockup_cell scan_lockup_$i $x $y]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [$block findNet $previous_domain]
            set previous [odb::dbNet_create $block scan_lockup_${i}_q]
            [$latch findITerm Q] connect $previous
            lappend lockups [list $i [$latch getName] $previous_domain $domain]
            set previous_domain $domain
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst QN]
        lappend names [string map {\\ {}} [$inst getName]]
    }

    # Output buffer beside the last flop, and the tie that held scan_out low
    # removed
    set driver [$out_net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input_net "NULL"
        if {[string match BUF* $master]} {
            set input_net [[$inst findITerm A] getNet]
        } elseif {![string match TIELO* $master]} {
            error "scan_out\[$i\] is driven by [$inst getName] ($master), not a tie cell"
        }
        set net [$driver getNet]
        odb::dbInst_destroy $inst
        if {$net ne $out_net && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
        set driver "NULL"
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
            set driver [$input_net getFirstOutput]
        }
    }
    lassign [lindex $order end] x y
    set output_buffer [new_cell $scan_port_buffer scan_out_buf_$i $x $y]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm Y] connect $out_net

    lappend chain_lists [list $i $names]
    set axi_count [llength [lsearch -all -exact -index 3 $order axi_clk]]
    lappend report_lines [format "%5d %7d %7d %7d  %s  %s" $i [llength $order] \
        [expr {[llength $order] - $axi_count}] $axi_count [lindex $names 0] [lindex $names end]]
}

# scan_en tree: the buffers that repair left on it are removed, and the
# enable pins are clustered by halving the longer side of their box, then
# buffered from the leaves up to a root buffer at the pin.
proc enable_tree {net leaves removed {inverted 0}} {
    upvar $leaves found
    upvar $removed gone
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend gone $inst
            enable_tree [[$inst findITerm Y] getNet] found gone [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
        } elseif {$inverted} {
            error "scan enable tree: [$inst getName] takes scan_en inverted"
        } else {
            lappend found $iterm
        }
    }
}

proc halve {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size] [halve [lrange $sorted $half end] $size]
}

set leaves {}
set removed {}
enable_tree $scan_enable leaves removed
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $scan_enable && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
set items {}
foreach iterm $leaves {
    $iterm disconnect
    lassign [centre [$iterm getInst]] x y
    lappend items [list $x $y $iterm]
}
puts "scan_en: [llength $removed] buffers removed, [llength $items] enable pins"

set level 0
set tree_buffers 0
foreach {cluster_size master} $scan_enable_levels {
    set next {}
    set index 0
    foreach cluster [halve $items $cluster_size] {
        set xs [lmap item $cluster { lindex $item 0 }]
        set ys [lmap item $cluster { lindex $item 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name scan_en_buf_${level}_$index
        set buffer [new_cell $master $name $x $y]
        set net [odb::dbNet_create $block ${name}_y]
        [$buffer findITerm Y] connect $net
        foreach item $cluster {
            [lindex $item 2] connect $net
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr tree_buffers
    }
    puts "scan_en level $level: $index $master"
    set items $next
    incr level
}
set box [[$block findBTerm $scan_enable_port] getBBox]
set root [new_cell $scan_enable_root scan_en_root [$box xMin] [$box yMax]]
[$root findITerm A] connect $scan_enable
set net [odb::dbNet_create $block scan_en_root_y]
[$root findITerm Y] connect $net
foreach item $items {
    [lindex $item 2] connect $net
}
incr tree_buffers

# Legal places for the new cells, then slew and load repair on the new wires
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match scan_lockup_* $name]} {
        set_dont_touch [get_cells $name]
    }
}
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Chains in order, for the scan shift simulation and the report
file mkdir $build/scan
set listing [open $build/scan/chains.txt w]
puts $listing "# chain, then its flops' instance names in shift order from scan_in; the lockup latch sits where the clock changes"
foreach entry $chain_lists {
    lassign $entry i names
    puts $listing "$i [join $names { }]"
}
close $listing

set lengths [lmap entry $chain_lists { llength [lindex $entry 1] }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set report [open $build/scan/chains.rpt w]
puts $report [format "%5s %7s %7s %7s  %s" chain flops clk axi_clk "first and last flop"]
foreach line $report_lines {
    puts $report $line
}
puts $report [format "chains %d to %d flops, spread %.2f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
foreach lockup $lockups {
    lassign $lockup i name from to
    puts $report "lockup latch $name in chain $i, from $from to $to flops, clocked by $from"
}
puts $report "scan_en: $tree_buffers buffers in [expr {$level + 1}] levels"
puts $report "The scan flops have only an inverting output (QN), so every flop inverts: a bit"
puts $report "shifted in reaches scan_out inverted once for each flop that it passed, and a"
puts $report "flop holds the complement of what its SI saw. The lockup latch does not invert."
close $report
puts [exec cat $build/scan/chains.rpt]

estimate_parasitics -placement
report_design_area > $build/scan/area.rpt
write_db $build/scan/vox.odb
write_def $build/scan/vox.def
write_verilog $build/scan/vox.v
