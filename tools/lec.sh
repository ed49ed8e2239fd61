#!/usr/bin/env bash
# Equivalence of a netlist of vox with the RTL: tools/lec.sh OUT_DIR NETLIST SDC RTL...
set -euo pipefail

out_dir=$1
netlist=$2
sdc=$3
shift 3
rtl=("$@")

if [[ ! -f $netlist ]]; then
    echo "lec: no netlist $netlist"
    exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/synth"
rm -f "$work/lec.rpt" "$work/lec.yaml" "$work/eqcheck.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Slow-corner views, as synthesis reads them
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_128x64.lib")

# Stages of synthesis, which the search needs to match the arithmetic
gatesyn tools/lec_synth.tcl "$work/synth" "$work/in/stages" "$sdc" "${rtl[@]}"

# Reference from the RTL. The scan chains are stitched in layout, so the
# scan outputs are left out here and in the netlist copy.
gatesyn ref --top vox $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"
echo "lec: reference findings other than names"
grep -v -E '^(wire|memory|module|file|box) ' "$work/in/ref.findings" || true
python3 tools/lec_ports.py "$netlist" "$work/in/netlist.v" scan_out

# Job. An x of the RTL, such as a read past the end of an array, may take
# any value in the netlist.
cd "$work"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'vox'"
    echo "verilog_design2_top: 'vox'"
    echo "liberty_files:"
    printf "  - '%s'\n" "${libs[@]}"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'axi_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
    echo "hints: ['in/stages']"
    echo "threads: 8"
    echo "budget_wall_s: 540"
    echo "report_json: 'eqcheck.json'"
    echo "log_file: 'eqcheck.log'"
} > lec.yaml

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal
status=0
timeout 600 eqcheck --config lec.yaml || status=$?
if [[ $status -eq 124 ]]; then
    echo "lec: eqcheck timed out after 600 s"
    exit 1
fi
if [[ $status -ne 0 ]]; then
    echo "lec: no proof, eqcheck exit $status"
    exit 1
fi
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' eqcheck.json)
if [[ $verdict != EQUIVALENT ]]; then
    echo "lec: eqcheck exit 0 but verdict $verdict"
    exit 1
fi
grep -o 'Verdict: .*' eqcheck.log > lec.rpt || { echo "lec: no verdict line in eqcheck.log"; exit 1; }
