# Clock nets, their loads and capacitance, and the registers' clock-pin power
set signoff_dir $::env(CLOCK_POWER_SIGNOFF_DIR)
set output $::env(CLOCK_POWER_NETS)
set netlist $signoff_dir/layout/final.v
set spef $signoff_dir/parasitics/TT.spef
foreach path [list $netlist $spef $signoff_dir/power/power.tcl $signoff_dir/power/ports.sdc \
                  $signoff_dir/power/clocks.log $signoff_dir/activity/activity.tcl] {
    if {![file isfile $path]} {
        puts "Error: no file $path"
        exit 1
    }
}

# Groups and clock sources of sign-off's mode session
set groups {}
set sources {}
set log [open $signoff_dir/power/clocks.log]
while {[gets $log line] >= 0} {
    if {[regexp {^GROUP (sequential|clock) (\S+)$} $line -> group name]} {
        # a register that drives a clock counts as clock, as in sign-off
        if {![dict exists $groups $name] || $group eq "clock"} {
            dict set groups $name $group
        }
    } elseif {[regexp {^CLOCK (\S+) } $line -> source]} {
        lappend sources $source
    }
}
close $log
if {[dict size $groups] == 0 || [llength $sources] == 0} {
    puts "Error: no GROUP or CLOCK lines in $signoff_dir/power/clocks.log"
    exit 1
}

# Sign-off's power session
set session [open $signoff_dir/power/power.tcl]
set text [read $session]
close $session
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    puts "Error: no Liberty list in $signoff_dir/power/power.tcl"
    exit 1
}
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design vox

set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

set scene [sta::cmd_scene]
set table [open $output w]
proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# Clock cells and the nets they drive
set clock_nets {}
set registers {}
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    if {![dict exists $groups $name]} {
        continue
    }
    set cell [get_property $inst ref_name]
    if {[dict get $groups $name] eq "sequential"} {
        lappend registers $inst
        continue
    }
    puts $table [join [list CELL $name $cell {*}[sta::instance_power $inst $scene]] \t]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set clock_nets [plain $net] [list $net $name $cell [lindex [get_property $pin activity] 0]]
        }
    }
}
foreach source $sources {
    set port [get_ports -quiet $source]
    if {$port eq ""} {
        puts "Error: no port for the clock source $source"
        exit 1
    }
    set net [get_nets -quiet $source]
    if {$net eq ""} {
        puts "Error: no net on the clock port $source"
        exit 1
    }
    dict set clock_nets $source [list $net - port [lindex [get_property $port activity] 0]]
}

# Capacitance and loads of each clock net
set clock_pins {}
dict for {name entry} $clock_nets {
    lassign $entry net driver cell density
    set wire [$net wire_capacitance $scene max]
    set pins [$net pin_capacitance $scene max]
    puts $table [join [list NET $name $driver $cell $density $wire $pins] \t]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            continue
        }
        set inst [$pin instance]
        puts $table [join [list LOAD $name [plain $inst] [get_property $pin lib_pin_name] [get_property $inst ref_name]] \t]
        dict set clock_pins [get_full_name $pin] 1
    }
}

# Register power with every pin's activity, then with the clock pin's alone.
# Activity is read for every register first and set afterwards, because
# each change makes the timer propagate activity again on its next read.
set totals {}
set still {}
set clock_counts {}
foreach inst $registers {
    set name [plain $inst]
    dict set totals $name [lindex [sta::instance_power $inst $scene] 0]
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[dict exists $clock_pins [get_full_name $pin]]} {
            incr clocked
            continue
        }
        # The duty stays, since the clock pin's power depends on the state
        # of the data pins.
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
    dict set clock_counts $name $clocked
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach inst $registers {
    set name [plain $inst]
    puts $table [join [list REGISTER $name [get_property $inst ref_name] [dict get $clock_counts $name] [dict get $totals $name] [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table
puts "CLOCK POWER NETS [dict size $clock_nets] REGISTERS [llength $registers]"
