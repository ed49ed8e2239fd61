# Common procedures of the OpenSTA read-back sessions

# The kit's full adders time SN from their CON output, which OpenSTA reads
# with a warning for every such group
suppress_msg 1212

# The block's interfaces, by port name
set interfaces {point {pt_*} scatter {bev_*} axi {s_axi_*} control {rst_n axi_rst_n bist_* scan_*}}

# What a command prints, as a string. An error still ends the session.
proc captured {script} {
    sta::redirect_string_begin
    try {
        uplevel 1 $script
    } finally {
        set text [sta::redirect_string_end]
    }
    return $text
}

# Worst setup and hold slack of the paths from each interface's inputs and
# to its outputs, as rows {interface max|min slack startpoint endpoint}.
# A search frees the paths of the one before, so each is read at once.
proc port_slacks {args} {
    global interfaces
    set rows {}
    dict for {interface patterns} $interfaces {
        set ends [list -from [get_ports -quiet $patterns -filter "direction == input"] \
            -to [get_ports -quiet $patterns -filter "direction == output"]]
        foreach side {max min} {
            foreach {option ports} $ends {
                if {![llength $ports]} continue
                foreach path [find_timing_paths {*}$args $option $ports -path_delay $side -group_path_count 1] {
                    lappend rows [list $interface $side [format %.2f [get_property $path slack]] \
                        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                }
            }
        }
    }
    return $rows
}
