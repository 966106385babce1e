#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of the last flow netlist against the RTL
# ============================================================================
# Usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR SOURCES...
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
shift 3
sources=("$@")

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=(
  "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses linked paths and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
root=$(pwd)

# Reference: the RTL without the scan outputs that only the netlist drives
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
TMPDIR=/tmp gatesyn ref --top odc "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]/#/$root/}"

# Candidate: the same netlist with the scan outputs taken off
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
module = re.search(r"module\s+odc\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in module.group(1).split(",") if p.strip() != "scan_out"]
text = text[:module.start(1)] + ", ".join(ports) + text[module.end(1):]
text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;\s*$", "", text, flags=re.M)
text = re.sub(r"^\s*assign\s+scan_out\b[^;]*;\s*$", "", text, flags=re.M)
text = re.sub(r"\(\s*scan_out\[\d+\]\s*\)", "()", text)
open(sys.argv[2], "w").write(text)
PYTHON

# Hints: the synthesis ladder cut down to its word sums and bit cells. The
# full ladder spends the budget on its other links and leaves the rise
# test's product compare open, while these two stages close it in minutes.
hints=$work/hints
rm -rf "$hints"
mkdir -p "$hints"
ladder_stages=(sums cells)
{
  head -1 "$stages/ladder.txt"
  for stage in "${ladder_stages[@]}"; do
    line=$(grep -P "^stage\t$stage\t" "$stages/ladder.txt") || {
      echo "equiv.sh: no stage $stage in $stages/ladder.txt" >&2
      exit 1
    }
    echo "$line"
    cp "$stages/$(cut -f3 <<< "$line")" "$hints/"
  done
  sed -n '/^# source/,$p' "$stages/ladder.txt"
} > "$hints/ladder.txt"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'odc'
verilog_design2_top: 'odc'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$hints']
threads: 8
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
