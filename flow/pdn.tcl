# Power grid
source flow/load.tcl
set build $::env(FLOW_BUILD)

read_db $build/floorplan/vox.odb
source $platform/setRC.tcl
dict for {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cells and mesh. The M5 pitch puts three straps over every macro.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so the mesh drops onto the M5 straps.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macros: the core's M5 straps run on over them and drop onto their M4
# supply pins
define_pdn_grid -name macros -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

file mkdir $build/pdn
pdngen -failed_via_report $build/pdn/failed_vias.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/pdn/$net.rpt
}

write_db $build/pdn/vox.odb
write_def $build/pdn/vox.def
