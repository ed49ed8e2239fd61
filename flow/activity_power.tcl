# Power of each instance of a final netlist for one activity, in sign-off's
# power session: typical Liberty, extracted parasitics, the ports' loads and
# drivers, no clocks
set signoff_dir $::env(ACTIVITY_SIGNOFF_DIR)
set netlist $::env(ACTIVITY_NETLIST)
set activity $::env(ACTIVITY_SOURCE)
set output $::env(ACTIVITY_OUTPUT)
foreach path [list $netlist $activity $signoff_dir/power/power.tcl $signoff_dir/power/ports.sdc $signoff_dir/parasitics/TT.spef] {
    if {![file isfile $path]} {
        puts "Error: no file $path"
        exit 1
    }
}

# Liberty of the sign-off power session, macro0.lib and macro1.lib included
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

# The SPEF names nets with a path divider of its own.
set divider [lindex [exec grep -m1 DIVIDER $signoff_dir/parasitics/TT.spef] 1]
sta::set_path_divider $divider
read_spef $signoff_dir/parasitics/TT.spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc

# A VCD needs a clock to be read. A virtual one is taken, because a clock on
# a pin makes the timer run the clock network ungated at the SDC's rate.
if {[string match *.vcd $activity]} {
    create_clock -name activity -period 1.0
    read_vcd -scope $::env(ACTIVITY_SCOPE) $activity
} else {
    namespace eval ::so {}
    source $activity
}

# instances and their power
set table [open $output w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# A pin left without activity would get the timer's default, so every pin
# must have one.
set pins 0
set left {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user vcd}} { lappend left [get_full_name $pin] }
    }
}
puts "ACTIVITY PINS $pins UNANNOTATED [llength $left]"
foreach pin [lrange $left 0 9] {
    puts "ACTIVITY UNANNOTATED $pin"
}

# macro clock and chip enable: transitions per ns and share of time high
set macros [open [file rootname $output]_macros.tsv w]
puts $macros "instance\tclk_per_ns\tclk_duty\tce_in_per_ns\tce_in_duty"
foreach enable [get_pins -quiet */ce_in] {
    set inst [$enable instance]
    set clock [get_pins -quiet -of_objects $inst -filter "lib_pin_name == clk"]
    set row [list [string map {\\ {}} [get_full_name $inst]]]
    foreach pin [list $clock $enable] {
        set values [get_property $pin activity]
        lappend row [format %.6g [expr {[lindex $values 0] * 1e-9}]] [format %.6f [lindex $values 1]]
    }
    puts $macros [join $row \t]
}
close $macros

report_power -digits 4
if {[llength $left] > 0 || $pins == 0} {
    puts "Error: [llength $left] of $pins pins have no activity from $activity"
    exit 1
}
