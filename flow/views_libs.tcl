# Kit and macro Liberty of one corner, for sessions that time one corner alone
set corner_tag [dict get $corner_tags $views_corner]

foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
