#!/usr/bin/env python3
# ============================================================================
# lef_diff.py : differences between two abstract views of odc
# ============================================================================
"""Usage: lef_diff.py OLD.lef NEW.lef

Prints the statements outside the pins' antenna figures that differ, then
each pin whose antenna figures differ with its largest ratios before and
after. Exits 1 on an unreadable file or a line outside the expected LEF
statements, and 2 when anything besides antenna figures differs.
"""

import re
import sys

STATEMENT = re.compile(
    r"^\s*(#.*|VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|MACRO|FOREIGN|CLASS|"
    r"SIZE|ORIGIN|SYMMETRY|SITE|PIN|DIRECTION|USE|SHAPE|PORT|LAYER|RECT|POLYGON|OBS|"
    r"ANTENNA[A-Z]+)\b")


def read(path):
    """Pin antenna lines by pin, and every other line in order."""
    antenna = {}
    other = []
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            if not line.strip():
                continue
            if not STATEMENT.match(line):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            words = line.split()
            if words[0] == "PIN":
                pin = words[1]
                antenna.setdefault(pin, [])
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            if words[0].startswith("ANTENNA"):
                if pin is None:
                    sys.exit(f"{path}:{number}: antenna figure outside a pin")
                antenna[pin].append(" ".join(words))
            else:
                other.append(" ".join(words))
    if not other:
        sys.exit(f"{path}: no statements")
    return antenna, other


def largest_ratio(lines):
    ratios = [float(line.split()[1]) for line in lines if line.startswith("ANTENNAMAXAREACAR")]
    return max(ratios) if ratios else 0.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_antenna, old_other = read(sys.argv[1])
    new_antenna, new_other = read(sys.argv[2])

    status = 0
    if old_other != new_other:
        status = 2
        changed = sum(1 for a, b in zip(old_other, new_other) if a != b) + abs(len(old_other) - len(new_other))
        print(f"statements other than antenna figures: {changed} differ")
        for a, b in zip(old_other, new_other):
            if a != b:
                print(f"  old: {a}\n  new: {b}")
                break
    else:
        print(f"statements other than antenna figures: all {len(new_other)} equal")

    pins = sorted(set(old_antenna) | set(new_antenna))
    differing = [pin for pin in pins if old_antenna.get(pin) != new_antenna.get(pin)]
    print(f"pins: {len(pins)}, antenna figures differ on {len(differing)}")
    if differing:
        old_worst = max(largest_ratio(old_antenna.get(pin, [])) for pin in pins)
        new_worst = max(largest_ratio(new_antenna.get(pin, [])) for pin in pins)
        print(f"largest ANTENNAMAXAREACAR: old {old_worst:.2f}, new {new_worst:.2f}")
        print(f"{'pin':<20} {'old ratio':>10} {'new ratio':>10}")
        for pin in differing:
            print(f"{pin:<20} {largest_ratio(old_antenna.get(pin, [])):>10.2f} "
                  f"{largest_ratio(new_antenna.get(pin, [])):>10.2f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
