# Read-back of the netlist, SPEF and SDC views in OpenSTA at one corner
source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set views_corner $::env(VIEWS_CORNER)
set check_dir $views_dir/check
file mkdir $check_dir
source flow/views_sta.tcl
source flow/views_libs.tcl

# Netlist and parasitics. Tap cells have no Liberty and become empty black
# boxes; any other cell without one, and any SPEF name missing from the
# netlist, fails the read-back.
read_verilog $views_dir/vox.v
set messages [captured { link_design vox }]
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {module TAPCELL_\S+ not found} $line]} {
        error "views_flat: vox.v: $line"
    }
}
set messages [captured { read_spef $views_dir/vox_$corner_tag.spef }]
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    error "views_flat: vox_$corner_tag.spef: $line"
}

# Every object that the SDC names must exist in the netlist, so any warning
# while it is read fails the read-back.
proc read_mode {mode args} {
    global views_dir
    set messages [captured { read_sdc {*}$args $views_dir/vox_$mode.sdc }]
    if {[regexp -line {^(Warning|Error).*$} $messages line]} {
        error "views_flat: vox_$mode.sdc: $line"
    }
}

# Only the functional mode is timed, as the session's one mode. This
# OpenSTA loses the port loads of a mode read with -mode, and times each
# scene with another scene's constraints once there are several, so the
# shift and BIST modes are only read at the end.
read_mode func
set facts [open $check_dir/flat_$corner_tag.tsv w]
set report [open $check_dir/flat_$corner_tag.rpt w]

# Clock arrival at each port budget's reference register, early and late.
# A port delay with -reference_pin counts from the late arrival on max paths
# and from the early one on min paths.
set file [open $views_dir/vox_func.sdc]
set sdc [read $file]
close $file
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{(\S+)\}\]} $sdc] {
    dict set references $clock $pin 1
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "views_flat: $clock has [dict size $pins] reference registers in vox_func.sdc"
    }
    set pin [lindex [dict keys $pins] 0]
    set text [captured { report_arrival -digits 3 $pin }]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
        error "views_flat: no rising arrival of $clock at $pin in: $text"
    }
    puts $facts [join [list reference $clock $pin $early $late] \t]
}

# Worst port slack of each interface
foreach row [port_slacks] {
    puts $facts [join [list port {*}$row] \t]
}

# Worst slack of each clock
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        puts $facts [join [list worst $side [get_name [get_property $path endpoint_clock]] \
            [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]] \t]
    }
    puts $report "== [dict get {max setup min hold} $side]"
    puts $report [captured { report_checks -path_delay $side -format end -group_path_count 5 }]
}

# Drivers without parasitics. A net without loads has no wires and is left
# out of the SPEF, so only those with loads fail the read-back.
set text [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers\.} $text match count]} {
    error "views_flat: no count of unannotated drivers in: $text"
}
set loaded {}
set listed 0
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line match name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "views_flat: unannotated driver $name is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
        lappend loaded $name
    }
}
if {$listed != $count} {
    error "views_flat: $count unannotated drivers counted, $listed listed"
}
puts $facts [join [list unannotated $count [llength $loaded] {*}$loaded] \t]
puts $report "== parasitics\n$text"
close $report
close $facts

# The shift and BIST modes, read into modes of their own that are not timed
read_mode shift -mode shift
read_mode bist -mode bist
if {[llength $loaded]} {
    puts "views_flat: [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
    exit 1
}
