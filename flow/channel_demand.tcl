# Global route of a placed layout and its usage and capacity by gcell
source flow/load.tcl

read_def $::env(CHANNELS_DEF)
set block [ord::get_db_block]
# The router finds the clock nets, which keep to clock_layers, through the
# constraints' clocks.
read_sdc $::env(CHANNELS_SDC)

# Global route
set_thread_count $::env(CHANNELS_THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# Overflow is kept rather than fatal, since a crowded plan is what the
# report is there to show.
global_route -allow_congestion -verbose

# Layers of the signal range, bottom up
lassign [split $signal_layers -] bottom top
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
        lappend layers $layer
    }
}

# Gcell edges in um
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "channel demand: global route left no gcell grid in the block"
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

# Capacity and usage of the routed nets, by gcell
proc grid_values {grid method layers columns rows} {
    set values {}
    foreach layer $layers {
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                lappend values [$grid $method $layer $i $j]
            }
        }
    }
    return $values
}
set capacity [grid_values $grid getCapacity $layers $columns $rows]
set routed [grid_values $grid getUsage $layers $columns $rows]

# Tracks taken by the power grid, macros and pins alone
# The router counts blocked tracks as used. Routing again with one two-pin
# net left gives that share, so the wires' own demand is the difference.
# The other nets are marked as supplies rather than destroyed, which the
# timer does not follow.
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {!$kept && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set kept 1
        continue
    }
    $net setSigType POWER
}
global_route -allow_congestion
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
    error "channel demand: the second route has another gcell grid"
}
set blocked [grid_values $grid getUsage $layers $columns $rows]

# Dump
set out [open $::env(CHANNELS_OUT).new w]
puts $out "# gcells $columns x $rows dbu $dbu"
puts $out [join {layer direction x_low y_low x_high y_high capacity usage blocked} "\t"]
set index 0
foreach layer $layers {
    set name [$layer getName]
    set direction [string tolower [$layer getDirection]]
    for {set i 0} {$i < $columns} {incr i} {
        set x_low [expr {double([lindex $xs $i]) / $dbu}]
        set x_high [expr {double([lindex $xs $i+1]) / $dbu}]
        for {set j 0} {$j < $rows} {incr j} {
            puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g\t%g" $name $direction \
                $x_low [expr {double([lindex $ys $j]) / $dbu}] $x_high [expr {double([lindex $ys $j+1]) / $dbu}] \
                [lindex $capacity $index] [lindex $routed $index] [lindex $blocked $index]]
            incr index
        }
    }
}
puts $out "# end $index"
close $out
file rename -force $::env(CHANNELS_OUT).new $::env(CHANNELS_OUT)
puts "channel demand: $index gcells on [llength $layers] layers written to $::env(CHANNELS_OUT)"
