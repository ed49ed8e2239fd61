# Each macro's own clock gate on a routed layout at SS: its distance from
# the macro's clock pin, the clock at the gate and at the macro against the
# registers' mean, and the setup slack of its enable
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow
foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $::env(GATES_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_def $::env(GATES_DEF)
read_spef $::env(GATES_SPEF)
set ::clock_tree_built 1
read_sdc constraints/vox_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# registers' mean clock arrival
set times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend times [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set out [open $::env(GATES_OUT) w]
puts $out "macro\tgate\tcell\tdistance_um\tgate_clock_ps\tmacro_clock_ps\tadvance_ps\tenable_slack_ps"
set count 0
foreach name [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICGx* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]: clock pin not driven by a clock gate"
    }
    set gate [$driver getInst]
    set pin_box [$pin getBBox]
    set gate_box [$gate getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax] - [$gate_box xMin] - [$gate_box xMax]) / 2.0)
                         + abs(([$pin_box yMin] + [$pin_box yMax] - [$gate_box yMin] - [$gate_box yMax]) / 2.0)) / $dbu}]
    set gate_clock [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set macro_clock [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set path [lindex [find_timing_paths -path_delay max -to [get_pins [$gate getName]/ENA]] 0]
    if {$path eq ""} {
        error "[$gate getName]: enable not timed"
    }
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] [$gate getName] [[$gate getMaster] getName] \
        $distance $gate_clock $macro_clock [expr {$mean - $macro_clock}] [get_property $path slack]]
    incr count
}
close $out
if {$count != 20} {
    error "$count macros, not 20"
}
puts [format "macro gates: %d, registers' mean clock at %.1f ps" $count $mean]
