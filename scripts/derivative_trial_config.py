# ============================================================================
# derivative_trial_config.py : the derivative's trial at the grade's clock
# ============================================================================
# python3 scripts/derivative_trial_config.py BUILD
# Writes BUILD/trial/design.json, the derivative's design description with
# the grade's core period and its bench runs at ten cycles a sample, and
# BUILD/trial/signoff.toml, which judges BUILD's layout against the grade's
# limits.

import json
import sys
from pathlib import Path

PERIOD_NS = 6.5104
CYCLES    = 10

build = Path(sys.argv[1])
folder = build / "trial"
folder.mkdir(parents=True, exist_ok=True)

design = json.loads(Path("designs/odc_strip64.json").read_text())
clock = design["clocks"][0]
if clock["port"] != "core_clk":
    raise SystemExit("designs/odc_strip64.json: the first clock is not core_clk")
clock["period_ns"] = clock["target_ns"] = PERIOD_NS
design["bench"]["plusargs"] = [f"{run} +sample_cycles={CYCLES}" for run in design["bench"]["plusargs"]]
design["flow"]["sdc"] = ["constraints/odc_153mhz_func.sdc"]
(folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

(folder / "signoff.toml").write_text(f"""\
# Written by scripts/derivative_trial_config.py: the derivative at 6.5104 ns
include = ["signoff/odc_153mhz.limits.toml", "signoff/odc_block.toml", "signoff/odc_strip64_sources.toml"]
name    = "odc-strip64-153mhz-trial"
design  = "{folder}/design.json"

[vars]
func_sdc = "constraints/odc_153mhz_func.sdc"

[files]
synth = "{build}/synth/odc.v"
def   = "{build}/final/odc.def"
gds   = "{build}/final/odc.gds"

[power]
corner   = "typ_1p20V_25C"
workload = "test=workload,sample_cycles={CYCLES}"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
""")
print(f"{folder}: design.json and signoff.toml of the derivative at {PERIOD_NS} ns")
