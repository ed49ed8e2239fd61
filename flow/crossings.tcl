# Paths between the clock domains of a routed layout, and the clock arrival
# at its registers, at one corner in the functional mode, on sign-off's
# parasitics. One corner a session, as sign-off times them.
#   CROSS_DEF      the layout
#   CROSS_SPEF     sign-off's parasitics at this corner
#   CROSS_CORNER   slow or fast
#   CROSS_SEQ_DIR  the kit's sequential libraries as sign-off reads them
#                  (the copies that the tables by class use)
#   CROSS_OUT      the figures to write (tab-separated)
#   CROSS_REPORT   the paths behind them, in full
#   CROSS_CLK_UNIT, CROSS_AXI_UNIT  the units whose registers the paths
#                  join: u_regs on clk and u_axi on axi_clk
# VOX_GRADE names the grade whose figures the mode file takes.
# At the slow corner the setup paths are reported, at the fast one the hold
# paths. Every figure must be found: a direction without a path, or a clock
# without registers, stops the session with an error.
source flow/settings.tcl
set corner $::env(CROSS_CORNER)
set tag [dict get $corner_tags $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $::env(CROSS_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_def $::env(CROSS_DEF)
set_thread_count [expr {[info exists ::env(CROSS_THREADS)] ? $::env(CROSS_THREADS) : 2}]
read_spef $::env(CROSS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/vox_func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(CROSS_OUT) w]
set report [open $::env(CROSS_REPORT) w]
puts $out "# written by flow/crossings.tcl (make crossings) from $::env(CROSS_DEF) and $::env(CROSS_SPEF)"
puts $out "figure\tcorner\tvalue_ps\tfrom\tto"

proc is_macro {inst} {
    [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

# Registers of a unit clocked by a clock, macros aside
proc unit_registers {unit clock} {
    set cells {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$pin instance]
        if {[string match "$unit.*" [get_full_name $inst]] && ![is_macro $inst]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "crossings: no $clock register in $unit"
    }
    return $cells
}

# Worst path from one set of cells to another, written with its slack
proc crossing {name from to delay} {
    global out report tag
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
        error "crossings: $name: [llength $paths] paths at $tag"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%s\t%.1f\t%s\t%s" $name $tag $slack $start $end]
    puts $report "== $name, [dict get {max setup min hold} $delay] at $tag"
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded -digits 1
    puts $report [sta::redirect_string_end]
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
# The session's worst slack of any path, to set beside sign-off's figure
puts $out [format "worst_any\t%s\t%.1f\t\t" $tag [worst_slack -$delay]]
set clk_unit $::env(CROSS_CLK_UNIT)
set axi_unit $::env(CROSS_AXI_UNIT)
set regs_clk [unit_registers $clk_unit clk]
set regs_axi [unit_registers $axi_unit axi_clk]
crossing ${clk_unit}_to_$axi_unit $regs_clk $regs_axi $delay
crossing ${axi_unit}_to_$clk_unit $regs_axi $regs_clk $delay
# Any register of one clock to any of the other, the lockup latch included
crossing clk_to_axi_clk [all_registers -clock clk] [all_registers -clock axi_clk] $delay
crossing axi_clk_to_clk [all_registers -clock axi_clk] [all_registers -clock clk] $delay
# The scan path from the axi_clk flops through the lockup latch into the
# clk flops, timed in the functional mode
set lockup [get_cells scan_lockup_*]
if {![llength $lockup]} {
    error "crossings: no lockup latch"
}
crossing lockup_to_clk $lockup [all_registers -clock clk -edge_triggered] $delay

# Clock arrival at the registers, macros aside, as the sign-off command's
# procedures measure it for the port budgets: the mean, the range, and the
# largest distance of a port register from the mean
set port_registers {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        error "crossings: no $clock register"
    }
    set times {}
    set spread 0.0
    set mean [expr {[dict get $means $corner] * 1e12}]
    dict for {pin corners} $pins {
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend times $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            set spread [expr {max($spread, abs($time - $mean))}]
        }
    }
    puts $out [format "arrival_mean_%s\t%s\t%.1f\t\t" $clock $tag $mean]
    puts $out [format "arrival_min_%s\t%s\t%.1f\t\t" $clock $tag [tcl::mathfunc::min {*}$times]]
    puts $out [format "arrival_max_%s\t%s\t%.1f\t\t" $clock $tag [tcl::mathfunc::max {*}$times]]
    puts $out [format "port_spread_%s\t%s\t%.1f\t\t" $clock $tag $spread]
    puts $out [format "registers_%s\t%s\t%d\t\t" $clock $tag [llength $times]]
}
close $out
close $report
