#!/usr/bin/env bash
# Registers whose next state a patch changes, as the compare points that
# eqcheck leaves unproved between the base's and the patched synthesized
# netlists: tools/eco_points.sh OUT_DIR BASE.v PATCHED.v
set -euo pipefail

out_dir=$1
base=$2
patched=$3

for netlist in "$base" "$patched"; do
    if [[ ! -f $netlist ]]; then
        echo "eco-points: no netlist $netlist"
        exit 1
    fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in"
rm -f "$work/points.yaml" "$work/eqcheck.json" "$work/eqcheck.log" "$work/registers.txt"
mkdir -p "$work/in"

# Registers pair by their RTL name. Synthesis appends the kind of flop after
# a dollar sign, and that kind may change with the patch.
for side in base patched; do
    source_netlist=$base
    [[ $side == patched ]] && source_netlist=$patched
    sed -E 's/\$_[A-Z0-9]+_[A-Z0-9]*_? / /' "$source_netlist" > "$work/in/$side.v"
done

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cd "$work"
{
    echo "input_paths: [in/base.v, in/patched.v]"
    echo "verilog_design1_top: vox"
    echo "verilog_design2_top: vox"
    echo "liberty_files:"
    for vt in LVT RVT SLVT; do
        for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
            SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
            echo "  - '$lib_dir/asap7sc7p5t_$group'"
        done
    done
    echo "  - '$lib_dir/fakeram_256x128.lib'"
    echo "  - '$lib_dir/fakeram7_128x64.lib'"
    echo "registers: paired"
    echo "clock: [clk, axi_clk]"
    echo "search: points"
    echo "max_reported_differences: 1000"
    echo "threads: 4"
    echo "budget_wall_s: 540"
    echo "report_json: 'eqcheck.json'"
    echo "log_file: 'eqcheck.log'"
} > points.yaml

# Exit 0 proves every point, so the patch changes no register. A patch
# leaves points open (exit 2); each must be one that seems to differ, since
# an undecided point could hide a change.
status=0
timeout 600 eqcheck --config points.yaml > points.log 2>&1 || status=$?
grep -o 'Verdict: .*' eqcheck.log | tee verdict.txt || { echo "eco-points: no verdict line in eqcheck.log"; exit 1; }
if [[ $status -eq 0 ]]; then
    echo "eco-points: the netlists are equivalent, so the patch changes no register"
    exit 1
fi
if [[ $status -ne 2 ]] || ! grep -q 'points-left' verdict.txt; then
    echo "eco-points: eqcheck exit $status, not a list of open points"
    exit 1
fi
python3 - <<'EOF'
import json
import re
import sys

verdict = open("verdict.txt").read()
counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", verdict)
if not counts:
    sys.exit("eco-points: the verdict line gives no counts of open points")
differ, undecided = int(counts.group(1)), int(counts.group(2))
if undecided:
    sys.exit(f"eco-points: {undecided} points are not decided")
failing = json.load(open("eqcheck.json"))["diagnosis"]["failing"]
if len(failing) != differ:
    sys.exit(f"eco-points: the verdict counts {differ} points and the report lists {len(failing)}")
registers = []
for point in failing:
    if point["golden"] != point["candidate"] or not point["golden"].endswith(":data"):
        sys.exit(f"eco-points: open point {point['golden']} is not a register's data")
    registers.append(point["golden"][:-len(":data")])
with open("registers.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(registers)))
print(f"eco-points: {len(registers)} registers change: " + " ".join(sorted(registers)))
EOF
