# Functional ECO on the routed base layout, from the edit list of
# scripts/eco_cone.py. In metal mode the new cones are wired onto spare cells
# and every cell and the fill stay put; in place mode the new cells are placed
# around the held ones and the dead cells removed. Either way only the nets
# whose pins changed are routed again.
source flow/load.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
set mode $::env(ECO_MODE)
if {$mode ni {metal place}} {
    error "eco: mode $mode is neither metal nor place"
}

read_db $base/vox.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/vox_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set_wire_rc -clock -layer M5
file mkdir $out

# Start figures, for the record
proc timing_summary {file stage} {
    set summary [open $file a]
    foreach clock {clk axi_clk} {
        foreach corner {slow fast} {
            set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock -corner $corner]
            puts $summary [format "%s: %s worst setup slack at the %s corner %.1f ps" $stage $clock $corner [get_property [lindex $paths 0] slack]]
            set paths [find_timing_paths -path_delay min -group_path_count 1 -path_group $clock -corner $corner]
            puts $summary [format "%s: %s worst hold slack at the %s corner %.1f ps" $stage $clock $corner [get_property [lindex $paths 0] slack]]
        }
    }
    close $summary
}
file delete $out/summary.rpt

# In place mode fill comes out, and every start cell is held where it is
set start_status {}
if {$mode eq "place"} {
    remove_fillers
    foreach inst [$block getInsts] {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# Spares and their tie nets are dont_touch against repair. An edit lifts
# that for the cell and net that it changes, and puts it back after.
set held {}
proc release {object} {
    global held
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

# The edits
set touched {}
set added 0
set removed 0
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    set fields [split $line "\t"]
    if {$mode eq "metal" && [lindex $fields 0] in {inst delete}} {
        error "eco: a metal-only change neither adds nor removes cells: $line"
    }
    switch -- [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
            lappend touched [lindex $fields 1]
        }
        inst {
            lassign $fields - name cell x y
            set master [$db findMaster $cell]
            if {$master eq "NULL" || $master eq ""} {
                error "eco: no cell $cell"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr added
        }
        connect {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco: no instance $name or net $net_name"
            }
            release $inst
            release $net
            [$inst findITerm $pin] connect $net
            lappend touched $net_name
        }
        disconnect {
            lassign $fields - name pin
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            release $inst
            release [$iterm getNet]
            lappend touched [[$iterm getNet] getName]
            $iterm disconnect
        }
        delete {
            set inst [$block findInst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    lappend touched [$net getName]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        default {
            error "eco: unknown edit: $line"
        }
    }
}
close $edits
foreach object $held {
    $object setDoNotTouch 1
}
global_connect

# New cells go to the nearest free sites; the held cells stay put
if {$mode eq "place"} {
    detailed_placement
    check_placement
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

# Only the nets whose pins changed lose their wires. A net left with no pin
# at all goes.
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Fill again in place mode, then the checks of the final stage
if {$mode eq "place"} {
    filler_placement $fill_cells
    global_connect
} elseif {[llength [$block getInsts]] != $start_cells} {
    error "eco: the cell count went from $start_cells to [llength [$block getInsts]] in metal mode"
}
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
detailed_route -check_only -output_drc $out/drc.rpt
set violations [regexp -all -line {^\s*violation type} [read [set drc [open $out/drc.rpt]]]]
close $drc
set antennas [check_antennas -report_file $out/antenna.rpt]

write_db $out/vox.odb
write_def $out/vox.def
write_verilog -remove_cells $fill_cells $out/vox.v

# Timing on extracted wires at each corner, in the functional mode
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
timing_summary $out/summary.rpt "eco"
set summary [open $out/summary.rpt a]
puts $summary "eco: $mode mode, cells added $added, removed $removed, nets rerouted $rerouted"
puts $summary "eco: router violations $violations, antenna violations $antennas"
close $summary
report_checks -path_delay max -through [get_nets -quiet [lsort -unique $touched]] -group_path_count 5 -digits 1 > $out/eco_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets -quiet [lsort -unique $touched]] -group_path_count 5 -digits 1 > $out/eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/hold.rpt
puts [exec cat $out/summary.rpt]
