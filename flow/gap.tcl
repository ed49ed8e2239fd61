# Endpoints of a layout within 100 ps of failing at a speed grade's
# constraints, one mode and one corner a session as in sign-off. Each
# endpoint's worst path is written with its class: macro read data to registers, paths into macro inputs,
# register to register by the endpoint's unit, and each port group.
#   GAP_DEF    the layout
#   GAP_SPEF   its parasitics at this corner, or "extract" for the flow's
#              own extraction of a routed layout; without it, estimated
#              from the placement with ideal clocks
#   GAP_MODE   func, shift or bist
#   GAP_CORNER slow or fast
#   GAP_OUT    the table to write (tab-separated)
#   GAP_SEQ_DIR the kit's sequential libraries as sign-off reads them, with
#              the clock gates' conditions on their clock arcs taken out
# VOX_GRADE names the grade whose figures the mode file takes.
source flow/settings.tcl
set mode $::env(GAP_MODE)
set corner $::env(GAP_CORNER)
set tag [dict get $corner_tags $corner]
set spef [expr {[info exists ::env(GAP_SPEF)] ? $::env(GAP_SPEF) : ""}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $::env(GAP_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_def $::env(GAP_DEF)
set_thread_count [expr {[info exists ::env(GAP_THREADS)] ? $::env(GAP_THREADS) : $threads}]

if {$spef eq "extract"} {
    source $platform/setRC.tcl
    dict for {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set ::clock_tree_built 1
    read_sdc constraints/vox_$mode.sdc
    set_propagated_clock [all_clocks]
} elseif {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/vox_$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc constraints/vox_$mode.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc port_group {name} {
    if {$name eq "bev_ready"} {
        return bev_ready
    }
    foreach prefix {pt_ bev_ s_axi_} {
        if {[string match $prefix* $name]} {
            return [string trimright $prefix _]
        }
    }
    return other
}

# The path's start: its first pin from the source that is not on a clock
# network
proc start_of {path} {
    set pins [$path pins]
    for {set i [expr {[llength $pins] - 1}]} {$i >= 0} {incr i -1} {
        set pin [lindex $pins $i]
        if {![sta::is_clock $pin]} {
            return $pin
        }
    }
    return [lindex $pins end]
}

proc is_macro {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc classify {end_pin start_pin} {
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    if {[$start_pin is_top_level_port]} {
        return "port [port_group $start_name] in"
    }
    if {[$end_pin is_top_level_port]} {
        return "port [port_group $end_name] out"
    }
    if {[is_macro $end_pin]} {
        return "into macros"
    }
    if {[is_macro $start_pin]} {
        return "macro read data"
    }
    return "reg-to-reg [unit_of $end_name]"
}

set out [open $::env(GAP_OUT) w]
puts $out "check\tmode\tcorner\tclass\tslack_ps\tendpoint\tstartpoint"
set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
foreach {check delay} $checks {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100 -sort_by_slack]
    set failing 0
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        set path [$end path]
        set end_pin [$path pin]
        set start_pin [start_of $path]
        puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $check $mode $corner [classify $end_pin $start_pin] \
            $slack [get_full_name $end_pin] [get_full_name $start_pin]]
        if {$slack < 0} {
            incr failing
        }
    }
    puts "gap: $mode $corner $check: $failing failing endpoints, [llength $ends] within 100 ps"
}
close $out
