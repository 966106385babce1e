#!/usr/bin/env python3
# ============================================================================
# bist_en_check.py : BIST_EN arrival at the memory pins against its bound
# ============================================================================
"""Usage: bist_en_check.py REPORT --pins N [--bound NS]

Reads the arrival report of scripts/bist_en_arrival.tcl and prints, for
every ?_BIST_EN pin, the latest rise and fall arrival, the launching
register, the bound and the margin. The bound is the launching clock's
period less its setup uncertainty, as the report gives them, or --bound.
Exits 1 with a FAIL line on a missing file, an unparsed line, a pin count
other than N, a pin without both arrivals or a launching clock, and an
arrival above the bound.
"""

import argparse
import re
import sys

PIN = re.compile(r"^\S+/[A-Z]_BIST_EN$")
HEADER = ["pin", "edge", "arrival", "clock", "launch", "net"]
KEYS = ("database", "constraints", "parasitics", "corner", "derate")


def fail(text):
    print(f"BIST_EN ARRIVAL FAIL: {text}")
    sys.exit(1)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read(path):
    """Header figures, clocks and the rows of the arrival table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing file: {error}")
    header = {}
    clocks = {}
    rows = []
    in_table = False
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words == HEADER and not in_table:
            in_table = True
        elif in_table and len(words) == 6 and PIN.match(words[0]) and words[1] in ("rise", "fall") \
                and (words[2] == "-" or number(words[2]) is not None):
            rows.append(words)
        elif not in_table and words[0] == "clock" and len(words) == 6 \
                and words[2] == "period" and words[4] == "setup_uncertainty" and number(words[3]) is not None:
            clocks[words[1]] = (number(words[3]), number(words[5]))
        elif not in_table and words[0] in KEYS and len(words) >= 2:
            header[words[0]] = " ".join(words[1:])
        else:
            fail(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if not in_table:
        fail(f"{path}: no arrival table")
    missing = [key for key in KEYS if key not in header]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return header, clocks, rows


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("report")
    parser.add_argument("--pins", type=int, required=True)
    parser.add_argument("--bound", type=float)
    options = parser.parse_args()

    header, clocks, rows = read(options.report)
    faults = []
    for key in KEYS:
        print(f"{key:<12}{header[key]}")
    for clock, (period, uncertainty) in clocks.items():
        shown = "none" if uncertainty is None else f"{uncertainty:.4f} ns"
        print(f"{'clock':<12}{clock}, period {period:.4f} ns, setup uncertainty {shown}")
    if options.bound is not None:
        print(f"{'bound':<12}{options.bound:.4f} ns, given on the command line")

    # Rise and fall of each pin
    pins = {}
    for pin, edge, arrival, clock, launch, net in rows:
        if edge in pins.setdefault(pin, {}):
            faults.append(f"{pin}: two {edge} lines")
        pins[pin][edge] = (number(arrival), clock, launch, net)
    if len(pins) != options.pins:
        faults.append(f"{len(pins)} ?_BIST_EN pins, expected {options.pins}")

    print()
    print(f"{'pin':<28} {'rise':>8} {'fall':>8} {'bound':>8} {'margin':>8}  launch")
    worst = None
    for pin in sorted(pins):
        edges = pins[pin]
        latest = None
        for edge in ("rise", "fall"):
            if edge not in edges:
                faults.append(f"{pin}: no {edge} line")
                continue
            arrival, clock, launch, net = edges[edge]
            if net == "-":
                faults.append(f"{pin}: unconnected")
                continue
            if arrival is None:
                faults.append(f"{pin}: no {edge} arrival")
                continue
            if options.bound is not None:
                bound = options.bound
            elif clock not in clocks:
                faults.append(f"{pin}: {edge} arrival with no launching clock in the report ({clock})")
                continue
            elif clocks[clock][1] is None:
                faults.append(f"{pin}: clock {clock} has no setup uncertainty")
                continue
            else:
                bound = clocks[clock][0] - clocks[clock][1]
            if latest is None or arrival > latest[0]:
                latest = (arrival, bound, launch, edge)
        shown = {edge: f"{edges[edge][0]:.4f}" if edge in edges and edges[edge][0] is not None else "-"
                 for edge in ("rise", "fall")}
        if latest is None:
            print(f"{pin:<28} {shown['rise']:>8} {shown['fall']:>8} {'-':>8} {'-':>8}  -")
            continue
        arrival, bound, launch, edge = latest
        print(f"{pin:<28} {shown['rise']:>8} {shown['fall']:>8} {bound:8.4f} {bound - arrival:+8.4f}  {launch}")
        if arrival > bound:
            faults.append(f"{pin}: {edge} arrival {arrival:.4f} ns above the bound {bound:.4f} ns")
        if worst is None or bound - arrival < worst[2] - worst[1]:
            worst = (pin, arrival, bound, edge)

    print()
    if worst is not None:
        pin, arrival, bound, edge = worst
        print(f"worst {pin} ({edge}): arrival {arrival:.4f} ns, bound {bound:.4f} ns, margin {bound - arrival:+.4f} ns")
    for fault in faults:
        print(f"MISS {fault}")
    if faults:
        fail(f"{len(faults)} misses over {len(pins)} pins")
    print(f"BIST_EN ARRIVAL PASS: {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
