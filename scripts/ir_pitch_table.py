#!/usr/bin/env python3
# ============================================================================
# ir_pitch_table.py : static drop against chip strap pitch
# ============================================================================
"""Usage: ir_pitch_table.py SHARE_PCT PITCH=REPORT_JSON ...

Prints the worst static drop of each run of the supply analysis against the
block's share of the drop, and exits 1 if a report lacks the figure.
"""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    share = float(sys.argv[1])
    print(f"{'pitch um':>9} {'VDD and VSS worst %':>20} {'mV':>8}  within {share:g}%")
    for argument in sys.argv[2:]:
        pitch, report = argument.split("=", 1)
        figures = json.load(open(report)).get("figures", {})
        if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
            sys.exit(f"FAIL no static drop figure in {report}")
        percent = figures["ir_drop_pct"]
        percent = percent["value"] if isinstance(percent, dict) else percent
        millivolts = figures["ir_drop_mv"]
        millivolts = millivolts["value"] if isinstance(millivolts, dict) else millivolts
        print(f"{float(pitch):>9.1f} {percent:>20.4f} {millivolts:>8.3f}  {'yes' if percent <= share else 'no'}")


if __name__ == "__main__":
    main()
