#!/usr/bin/env python3
# ============================================================================
# clock_summary.py : clock arrival spread by sink group
# ============================================================================
"""Usage: clock_summary.py SINKS_CSV

Reads the sink table of scripts/clock_tree.tcl and prints the arrival spread
of each clock over its registers and memories, by kind and gating level, by
distance from the clock's pin, and by the clock gate nearest each sink.
"""

import csv
import sys
from collections import defaultdict

COLUMNS = ["pin", "kind", "clock", "x_um", "y_um", "arrival_ns", "slew_ns",
           "gates", "buffers", "inverters", "gate"]
DISTANCE_BANDS = [0, 400, 800, 1200, 1600, 2400]


def stats(rows):
    values = [row["arrival_ns"] for row in rows]
    return len(values), min(values), sum(values) / len(values), max(values)


def line(label, rows):
    count, low, mean, high = stats(rows)
    return f"  {label:<44} {count:>5} {low:>7.3f} {mean:>7.3f} {high:>7.3f} {high - low:>7.3f}"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)

    with open(sys.argv[1]) as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"FAIL unexpected columns in {sys.argv[1]}: {reader.fieldnames}")
        rows = []
        for row in reader:
            for key in ("x_um", "y_um", "arrival_ns", "slew_ns"):
                row[key] = float(row[key])
            for key in ("gates", "buffers", "inverters"):
                row[key] = int(row[key])
            rows.append(row)
    if not rows:
        sys.exit(f"FAIL no sinks in {sys.argv[1]}")

    header = f"  {'group':<44} {'sinks':>5} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}"
    by_clock = defaultdict(list)
    entries = {}
    for row in rows:
        if row["kind"] == "port":
            entries[row["clock"]] = (row["x_um"], row["y_um"])
        else:
            by_clock[row["clock"]].append(row)

    for clock in sorted(by_clock):
        sinks = by_clock[clock]
        if clock not in entries:
            sys.exit(f"FAIL no pin of clock {clock} in {sys.argv[1]}")
        entry_x, entry_y = entries[clock]
        registers = [row for row in sinks if row["kind"] != "gate"]
        print(f"Clock {clock}: arrival in ns at the clock pins of its sinks")
        print(header)
        print(line("registers, latch and memories", registers))
        print(line("flops alone", [row for row in registers if row["kind"] == "flop"]))

        print("By kind and number of clock gates passed")
        groups = defaultdict(list)
        for row in sinks:
            groups[(row["kind"], row["gates"])].append(row)
        for kind, gates in sorted(groups):
            print(line(f"{kind}, {gates} gate(s)", groups[(kind, gates)]))

        print(f"By distance from the clock pin at ({entry_x:.0f}, {entry_y:.0f}), um Manhattan")
        bands = defaultdict(list)
        for row in registers:
            distance = abs(row["x_um"] - entry_x) + abs(row["y_um"] - entry_y)
            for low, high in zip(DISTANCE_BANDS, DISTANCE_BANDS[1:]):
                if low <= distance < high:
                    bands[(low, high)].append(row)
                    break
            else:
                sys.exit(f"FAIL {row['pin']} lies {distance:.0f} um from the clock pin")
        for low, high in sorted(bands):
            print(line(f"{low} to {high}", bands[(low, high)]))

        print("By nearest clock gate, the six earliest and six latest")
        domains = defaultdict(list)
        for row in registers:
            domains[row["gate"]].append(row)
        ordered = sorted(domains, key=lambda name: stats(domains[name])[3])
        shown = ordered if len(ordered) <= 12 else ordered[:6] + ordered[-6:]
        for name in shown:
            print(line(name.replace("\\", ""), domains[name]))

        print("Earliest and latest registers")
        for row in sorted(registers, key=lambda row: row["arrival_ns"])[:3] + \
                sorted(registers, key=lambda row: row["arrival_ns"])[-3:]:
            print(f"  {row['pin']:<52} {row['arrival_ns']:7.3f} at ({row['x_um']:.0f}, {row['y_um']:.0f})"
                  f" {row['buffers']} buffers {row['inverters']} inverters")
        print()


if __name__ == "__main__":
    main()
