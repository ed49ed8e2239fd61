# A trial of the clock tree stage's tree alone, on a scan stage's database:
# the macros' clock entries are taken off as the tree stage takes them off,
# the tree is built with the flow's settings and the skew limit in
# TREE_TRIAL_SKEW (ps), and the tree is counted by part. Nothing is written
# back: the trial shows what the tree builder makes of a placement.
source flow/load.tcl
set db_file $::env(TREE_TRIAL_DB)
if {![file exists $db_file]} {
    error "tree trial: no database $db_file"
}
set max_skew [expr {$::env(TREE_TRIAL_SKEW) eq "" ? $clock_max_skew : $::env(TREE_TRIAL_SKEW)}]

read_db $db_file
read_sdc constraints/vox_func.sdc
set_dont_touch [get_cells $bist_select_cell]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $bist_select
source $platform/setRC.tcl
dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set_opt_config -keep_reset_gates 1
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# The macros' clock pins, or their own gates' clock pins, leave the tree
# builder's sinks, as in the tree stage
set taken 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net ne $clock_net} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICGx*_ASAP7_75t_* [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]: clock pin neither on clk nor behind a clock gate"
        }
        set pin [[$driver getInst] findITerm CLK]
    }
    $pin disconnect
    incr taken
}
puts "tree trial: $db_file, $taken macro clock entries taken off, skew limit $max_skew ps"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $max_skew -apply_ndr none

# The tree by part: buffers ahead of the register clock gates by level, and
# the buffers behind each gate
proc tree_walk {net level gate} {
    global ahead behind
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            if {$gate eq ""} {
                dict incr ahead $level
            } else {
                dict incr behind $gate
            }
            tree_walk [[$inst findITerm Y] getNet] [expr {$level + 1}] $gate
        } elseif {[string match ICGx1_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict incr behind [$inst getName] 0
            tree_walk [[$inst findITerm GCLK] getNet] $level [$inst getName]
        }
    }
}
set ahead {}
set behind {}
tree_walk $clock_net 0 ""
set ahead_total [tcl::mathop::+ 0 {*}[dict values $ahead]]
set behind_total [tcl::mathop::+ 0 {*}[dict values $behind]]
set gates_buffered 0
dict for {gate count} $behind {
    if {$count > 0} {
        incr gates_buffered
    }
}
puts "tree trial: clk buffers ahead of the register clock gates $ahead_total, by level [lsort -integer -stride 2 -index 0 $ahead]"
puts "tree trial: clk buffers behind the register clock gates $behind_total, at $gates_buffered of [dict size $behind] gates"

# Arrival at the registers' clock pins at the slow corner, on the placement's
# wire estimate
estimate_parasitics -placement
set times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    lappend times [get_property $pin arrival_max_rise]
}
set times [lsort -real $times]
puts [format "tree trial: clk registers %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
