# Read-back of the Liberty model in OpenSTA at one corner, against flat timing
source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_corner $::env(VIEWS_CORNER)
set tolerance [expr {[info exists ::env(VIEWS_TOLERANCE)] ? $::env(VIEWS_TOLERANCE) : 5.0}]
set check_dir $views_dir/check
source flow/views_sta.tcl
source flow/views_libs.tcl
read_liberty $views_dir/vox_$corner_tag.lib

# Wrapper: one instance of the model, with the netlist's ports
set file [open $views_dir/vox.v]
set header [read $file 20000]
close $file
set header [string range $header 0 [string first "\n wire " $header]]
set ports {}
set declarations {}
set connections {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header] {
    lappend ports $name
    lappend declarations "    $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set file [open $check_dir/vox_wrapper.v w]
puts $file "module vox_wrapper ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "    vox u_vox ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $check_dir/vox_wrapper.v
link_design vox_wrapper
set bits [llength [get_ports *]]
if {$bits == 0 || [llength [get_pins u_vox/*]] != $bits} {
    error "views_model: the model has [llength [get_pins u_vox/*]] pins for $bits ports"
}

# Flat figures of the same corner
set flat {}
set arrivals {}
set file [open $check_dir/flat_$corner_tag.tsv]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        reference {
            lassign $fields kind clock pin early late
            dict set arrivals $clock [dict create min $early max $late]
        }
        port {
            lassign $fields kind interface side slack
            dict lappend flat $interface,$side $slack
        }
    }
}
close $file

# Functional SDC view, made to fit the wrapper. A port delay that counts
# from a register inside the block gets that register's clock arrival
# (late on max, early on min) added at inputs and taken off at outputs, so
# it counts from the clock port instead. Case analysis on inner pins goes,
# since the model was written for the functional mode.
set file [open $views_dir/vox_func.sdc]
set lines [split [read $file] \n]
close $file
set kept {}
foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} continue
    set command [lindex [split $line] 0]
    switch $command {
        current_design {
            continue
        }
        create_clock - set_clock_uncertainty - set_propagated_clock - set_timing_derate - set_driving_cell - set_load {
            lappend kept $line
        }
        set_case_analysis {
            if {[string match {*\[get_ports *} $line]} {
                lappend kept $line
            }
        }
        set_input_delay - set_output_delay {
            if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay(?: -reference_pin \[get_pins \{\S+\}\])? (\[get_ports \{\S+\}\])$} \
                    $line match command delay clock side port]} {
                error "views_model: unparsed port delay: $line"
            }
            if {[string match "*-reference_pin*" $line]} {
                set arrival [dict get $arrivals $clock $side]
                set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            }
            lappend kept "$command [format %.3f $delay] -clock \[get_clocks {$clock}\] -$side -add_delay $port"
        }
        default {
            error "views_model: no rule for this line of the SDC view: $line"
        }
    }
}
set file [open $check_dir/vox_wrapper_$corner_tag.sdc w]
puts $file [join $kept \n]
close $file
set messages [captured { read_sdc $check_dir/vox_wrapper_$corner_tag.sdc }]
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    error "views_model: vox_wrapper_$corner_tag.sdc: $line"
}

# Model against flat, by interface. A positive difference is a model that
# reads better than the layout.
set model {}
foreach row [port_slacks] {
    lassign $row interface side slack
    dict lappend model $interface,$side $slack
}
set rows [list [format "%-10s %-6s %10s %10s %10s" interface check flat model difference]]
set misses 0
dict for {interface patterns} $interfaces {
    foreach side {max min} {
        set key $interface,$side
        set check [dict get {max setup min hold} $side]
        if {![dict exists $flat $key] || ![dict exists $model $key]} {
            lappend rows [format "%-10s %-6s no paths in %s" $interface $check [expr {[dict exists $flat $key] ? "the model" : "flat timing"}]]
            incr misses
            continue
        }
        set flat_slack [tcl::mathfunc::min {*}[dict get $flat $key]]
        set model_slack [tcl::mathfunc::min {*}[dict get $model $key]]
        set difference [expr {$model_slack - $flat_slack}]
        set mark ""
        if {abs($difference) > $tolerance} {
            set mark " over $tolerance ps"
            incr misses
        }
        lappend rows [format "%-10s %-6s %10.2f %10.2f %+10.2f%s" $interface $check $flat_slack $model_slack $difference $mark]
    }
}
set report [open $check_dir/model_$corner_tag.rpt w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
if {$misses} {
    puts "views_model: $misses interface checks differ from flat timing"
    exit 1
}
