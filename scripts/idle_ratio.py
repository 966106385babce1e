#!/usr/bin/env python3
# ============================================================================
# idle_ratio.py : idle-power ratio and gated-flop share
# ============================================================================
"""Usage: idle_ratio.py FULL_LOAD_REPORT IDLE_REPORT NETLIST

The two reports are the sign-off command's report.json of a power run on the
sustained workload and on the idle run. Both runs must share the core_clk
period of their constraints and the workload's +sample_cycles (nine by
default). Standard-cell power is the total less the memories' power. The
netlist is the final flat Verilog, in which every flop's clock is traced back
through buffers and inverters to a clock gate or to a clock port.
"""

import json
import re
import sys
from pathlib import Path

MAX_IDLE_RATIO = 0.14
MIN_GATED_SHARE = 0.90
DEFAULT_SAMPLE_CYCLES = 9

CLOCK_GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# ----------------------------------------------------------------------------
# Standard-cell power
# ----------------------------------------------------------------------------
def cell_power(path):
    figures = json.load(open(path))["figures"]
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            sys.exit(f"FAIL {path}: no figure {name}")
    return figures["power_mw"] - figures["macro_power_mw"]


# ----------------------------------------------------------------------------
# Clock and cadence of a run
# ----------------------------------------------------------------------------
def cadence(report):
    run = Path(report).parent
    sdc, command = run / "power" / "mode.sdc", run / "activity" / "run.log.cmd"
    for path in (sdc, command):
        if not path.is_file():
            sys.exit(f"FAIL {path}: missing")
    periods = re.findall(r"create_clock\s+-name\s+core_clk\s+-period\s+([\d.]+)", sdc.read_text())
    if len(periods) != 1:
        sys.exit(f"FAIL {sdc}: {len(periods)} periods of core_clk, one expected")
    cycles = re.findall(r"\+sample_cycles=(\d+)", command.read_text())
    if len(cycles) > 1:
        sys.exit(f"FAIL {command}: +sample_cycles given {len(cycles)} times")
    return float(periods[0]), int(cycles[0]) if cycles else DEFAULT_SAMPLE_CYCLES


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
def gated_share(path):
    text = open(path).read()
    driver = {}
    flops = []
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (cell, pins)
        if FLOP.match(cell):
            flops.append(pins.get("CLK", ""))
    if not flops:
        sys.exit(f"FAIL {path}: no flops found")

    gated = 0
    for net in flops:
        for _ in range(64):
            if net not in driver:
                break
            cell, pins = driver[net]
            if cell == CLOCK_GATE:
                gated += 1
                break
            if not PASS_THROUGH.match(cell):
                break
            net = pins.get("A", "")
    return gated, len(flops)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    full_clock, idle_clock = cadence(sys.argv[1]), cadence(sys.argv[2])
    if abs(full_clock[0] - idle_clock[0]) > 1e-4 or full_clock[1] != idle_clock[1]:
        sys.exit(f"FAIL the full-load run has core_clk at {full_clock[0]:.4f} ns and {full_clock[1]} cycles a sample, "
                 f"the idle run {idle_clock[0]:.4f} ns and {idle_clock[1]}")
    full = cell_power(sys.argv[1])
    idle = cell_power(sys.argv[2])
    if full <= 0.0:
        sys.exit("FAIL full-load standard-cell power is not positive")
    ratio = idle / full
    gated, flops = gated_share(sys.argv[3])
    share = gated / flops

    failed = 0
    verdict = "PASS" if ratio <= MAX_IDLE_RATIO else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} idle ratio    {100 * ratio:6.2f} % of full load "
          f"(idle {idle:.4f} mW, full load {full:.4f} mW; limit {100 * MAX_IDLE_RATIO:.0f} %)")
    verdict = "PASS" if share >= MIN_GATED_SHARE else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} gated flops   {100 * share:6.2f} % ({gated} of {flops}; "
          f"limit {100 * MIN_GATED_SHARE:.0f} %)")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
