# Equivalence: eqcheck proves a netlist equal to the RTL, guided by the stages
# of a synthesis run; tools/lec.sh OUT_DIR NETLIST SDC RTL...
LEC_RUN := tools/lec.sh
LEC_FILES := tools/lec.mk tools/lec.sh tools/lec_synth.tcl tools/lec_ports.py tools/synth.tcl
