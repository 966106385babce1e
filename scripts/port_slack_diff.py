#!/usr/bin/env python3
# ============================================================================
# port_slack_diff.py : output-port slack, sign-off run against path report
# ============================================================================
"""Usage: port_slack_diff.py SIGNOFF_RUN REPORT_DIR

For each mode and corner that both hold, takes the output ports listed in
REPORT_DIR/paths_MODE_CORNER.rpt (make worst-paths) and the sign-off run's
slack of the same port and check in timing/MODE/CORNER/sta.tsv, and prints
the difference (sign-off less project) by clock of the launching register.
Exits 1 where a file or a listed port is missing.
"""

import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(setup|hold): worst \d+ paths to output ports$")
ROW = re.compile(r"^(\S+)/\S+ \(\S+\) (\S+) \(output\)\s+(-?\d+\.\d+)$")


def project_slacks(path):
    slacks = {}
    side = None
    for line in Path(path).read_text().splitlines():
        found = SECTION.match(line)
        if found:
            side = found.group(1)
            continue
        if line.startswith(("setup:", "hold:", "gain loop:")):
            side = None
            continue
        if side:
            row = ROW.match(line.strip())
            if row:
                slacks[(side, row.group(2))] = (float(row.group(3)), row.group(1))
    return slacks


def signoff_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7 or fields[2] not in ("output setup", "output hold"):
            continue
        side = "setup" if fields[1] == "max" else "hold"
        slacks[(side, fields[5])] = float(fields[4])
    return slacks


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    run, reports = Path(sys.argv[1]), Path(sys.argv[2])
    status = 0
    print(f"{'mode':6s} {'corner':16s} {'check':6s} {'domain':8s} {'ports':>5s} {'min_ns':>7s} {'max_ns':>7s}")
    for report in sorted(reports.glob("paths_*_*.rpt")):
        mode, corner = re.match(r"paths_([a-z]+)_(.+)\.rpt", report.name).groups()
        tsv = run / "timing" / mode / corner / "sta.tsv"
        if not tsv.is_file():
            print(f"missing {tsv}")
            status = 1
            continue
        signoff = signoff_slacks(tsv)
        groups = {}
        for (side, port), (slack, start) in project_slacks(report).items():
            if (side, port) not in signoff:
                print(f"{mode} {corner}: no sign-off slack for {side} at {port}")
                status = 1
                continue
            domain = "cfg_clk" if start.startswith("u_reg_port.") else "core_clk"
            groups.setdefault((side, domain), []).append(signoff[(side, port)] - slack)
        if not groups:
            print(f"{mode} {corner}: no output ports in {report}")
            status = 1
        for (side, domain), differences in sorted(groups.items()):
            print(f"{mode:6s} {corner:16s} {side:6s} {domain:8s} {len(differences):5d} "
                  f"{min(differences):7.3f} {max(differences):7.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
