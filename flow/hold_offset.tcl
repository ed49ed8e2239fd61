# Hold at the fast corner per endpoint, in the hold stage's view or a step from it towards sign-off's
source flow/settings.tcl
set corners $::env(HOLD_OFFSET_CORNERS)
set mode $::env(HOLD_OFFSET_MODE)
set spef $::env(HOLD_OFFSET_SPEF)
set seq_dir [expr {$::env(HOLD_OFFSET_SEQ_DIR) eq "" ? $lib_dir : $::env(HOLD_OFFSET_SEQ_DIR)}]
if {"fast" ni $corners} {
    error "hold offset: the corners $corners lack the fast one"
}

# Kit and layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $vts {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $seq_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(HOLD_OFFSET_DEF)
set_thread_count $::env(HOLD_OFFSET_THREADS)

# Constraints, read ahead of the parasitics as the hold stage reads them
set ::clock_tree_built 1
if {$mode eq "merged"} {
    read_sdc constraints/vox_func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis $bist_select
} else {
    read_sdc constraints/vox_$mode.sdc
}
set_propagated_clock [all_clocks]

# The port budgets' reference pin, as the constraints chose it and as it
# would be with the parasitics
proc reference_pin {} {
    set reference [lsearch -exact [at_mean_arrival clk] -reference_pin]
    if {$reference < 0} {
        return none
    }
    get_full_name [lindex [at_mean_arrival clk] $reference+1]
}
puts "hold offset: port budgets of clk from [reference_pin] before the parasitics"

# Parasitics
if {$spef eq "extract"} {
    source $platform/setRC.tcl
    dict for {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    read_spef $spef
}
puts "hold offset: port budgets of clk would be from [reference_pin] with them"

# Every hold end within 100 ps at the fast corner
set out [open $::env(HOLD_OFFSET_OUT) w]
puts $out "check\tmode\tcorner\tslack_ps\tendpoint\tstartpoint"
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100 -sort_by_slack]
foreach end $ends {
    set path [$end path]
    puts $out [format "hold\t%s\tfast\t%.1f\t%s\t%s" $mode [expr {[$end slack] * 1e12}] \
        [get_full_name [$path pin]] [get_full_name [get_property $end startpoint]]]
}
close $out
puts [format "hold offset: %s, %s loaded, %s: worst hold at the fast corner %.1f ps, %d ends within 100 ps" \
    $mode $corners $spef [worst_slack -min -corner fast] [llength $ends]]
