# Scan flops: every plain flop becomes its scan twin (SDFH), with the scan
# enable on scan_en and the scan input on the flop's own output until the
# chains are stitched after the first placement. Clock gates whose test
# enable synthesis tied low get scan_en too.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan_twin_pattern [$master getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [$net getName] eq $scan_enable_port} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}
puts "scan: $swapped flops swapped to scan twins, $gates clock gates on $scan_enable_port"
