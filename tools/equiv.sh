#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of the last flow netlist against the RTL
# ============================================================================
# Usage: tools/equiv.sh [--expect-fault] NETLIST STAGES_DIR WORK_DIR SOURCES...
set -euo pipefail

expect_fault=false
if [[ ${1:-} == --expect-fault ]]; then
  expect_fault=true
  shift
fi

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
shift 3
sources=("$@")

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
strip=RM_IHPSG13_2P_256x32_c2_bm_bist
define_args=()
for define in ${DEFINES:-}; do
  define_args+=(-D "$define")
  [[ $define == ODC_STRIP64 ]] && strip=RM_IHPSG13_2P_64x32_c2
done
libs=(
  "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/${strip}_slow_1p08V_125C.lib"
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
TMPDIR=/tmp gatesyn ref --top odc "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out \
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
threads: ${THREADS:-8}
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# The fault run names both resets, because without a reset the candidate may
# power up in any state and the golden in whatever state serves, so no run
# can refute it.
if $expect_fault; then
  cat >> "$work/job.yaml" <<JOB
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: 2
JOB
fi

cd "$work"
rm -f report.json equiv.log
if ! $expect_fault; then
  eqcheck --config job.yaml
  exit
fi

# Fault run: only exit 1 with a named compare point passes
status=0
eqcheck --config job.yaml || status=$?
python3 - report.json "$status" <<'PYTHON'
import json
import sys

status = int(sys.argv[2])
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"equiv.sh: no report from the fault run (exit {status}): {error}")
failing = (report.get("diagnosis") or {}).get("failing") or []
if status == 1 and not failing:
    failing = [
        point if isinstance(point, dict) else {"candidate": point, "golden": "?"}
        for point in (report.get("comparison") or {}).get("differences") or []
    ]
if status != 1:
    for point in failing:
        print(f"equiv.sh: compare point left open: {point.get('candidate')} (golden {point.get('golden')})")
    sys.exit(f"equiv.sh: the faulty netlist was not refuted (exit {status}, {report.get('verdict')}: {report.get('why')})")
if not failing:
    sys.exit("equiv.sh: the faulty netlist was refuted but no compare point was named")
for point in failing:
    print(f"equiv.sh: compare point differs: {point.get('candidate')} (golden {point.get('golden')})")
print(f"equiv.sh: faulty netlist refuted as expected (exit 1, {report.get('verdict')})")
PYTHON
