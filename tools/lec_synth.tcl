# Synthesis as tools/synth.tcl runs it, with the inner stages kept as hints for
# eqcheck: gatesyn tools/lec_synth.tcl OUT_DIR STAGES_DIR SDC RTL...
# The stages leave the netlist as it was, byte for byte.
lassign $argv out_dir stages_dir sdc
set rtl [lrange $argv 3 end]

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages_dir
}

set argv [concat [list $out_dir $sdc] $rtl]
source tools/synth.tcl
