#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : pin names, directions, edges and order of two abstracts
# ============================================================================
"""Usage: lef_pins.py OLD.lef NEW.lef

Compares the signal pins of two abstract views of odc that may differ in
outline: both must have the same pin names, directions and uses, each pin on
the same edge, and the pins of each edge in the same order along it. Prints
both outlines and the pins' shift along each edge. Exits 1 on an unreadable
file or line, and 2 on any difference.
"""

import re
import sys

STATEMENT = re.compile(
    r"^\s*(#.*|VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|MACRO|FOREIGN|CLASS|"
    r"SIZE|ORIGIN|SYMMETRY|SITE|PIN|DIRECTION|USE|SHAPE|PORT|LAYER|RECT|POLYGON|OBS|"
    r"ANTENNA[A-Z]+)\b")


def read(path):
    """Outline, and direction, use and pin-shape centre of every pin."""
    size = None
    pins = {}
    pin = None
    in_obs = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not STATEMENT.match(line):
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        words = line.replace(";", " ").split()
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "boxes": []}
        elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif pin is not None and words[0] == "RECT":
            pins[pin]["boxes"].append([float(word) for word in words[1:5]])
    if size is None or not pins:
        sys.exit(f"{path}: no outline or no pins")
    return size, pins


def edge_of(box, size):
    """Edge that a pin shape touches, and its place along that edge."""
    x0, y0, x1, y1 = box
    width, height = size
    if abs(y1 - height) < 0.01:
        return "north", (x0 + x1) / 2
    if abs(y0) < 0.01:
        return "south", (x0 + x1) / 2
    if abs(x0) < 0.01:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 0.01:
        return "east", (y0 + y1) / 2
    return None, None


def edges(size, pins):
    found = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["boxes"]:
            sys.exit(f"pin {name} has no shape")
        edge, place = edge_of(pin["boxes"][0], size)
        if edge is None:
            sys.exit(f"pin {name} lies on no edge")
        found[name] = (edge, place)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_size, old_pins = read(sys.argv[1])
    new_size, new_pins = read(sys.argv[2])
    old_edges = edges(old_size, old_pins)
    new_edges = edges(new_size, new_pins)
    faults = []

    print(f"outline     {old_size[0]:.2f} x {old_size[1]:.2f} um -> {new_size[0]:.2f} x {new_size[1]:.2f} um")
    print(f"die area    {old_size[0] * old_size[1]:.0f} -> {new_size[0] * new_size[1]:.0f} um2")

    for name in sorted(set(old_edges) - set(new_edges)):
        faults.append(f"{name}: missing")
    for name in sorted(set(new_edges) - set(old_edges)):
        faults.append(f"{name}: new pin")
    for name in sorted(set(old_edges) & set(new_edges)):
        for key in ("direction", "use"):
            if old_pins[name][key] != new_pins[name][key]:
                faults.append(f"{name}: {key} {old_pins[name][key]} -> {new_pins[name][key]}")
        if old_edges[name][0] != new_edges[name][0]:
            faults.append(f"{name}: edge {old_edges[name][0]} -> {new_edges[name][0]}")

    for edge in ("west", "east", "south", "north"):
        old_order = [name for name, _ in sorted(
            ((n, p) for n, (e, p) in old_edges.items() if e == edge), key=lambda item: item[1])]
        new_order = [name for name, _ in sorted(
            ((n, p) for n, (e, p) in new_edges.items() if e == edge), key=lambda item: item[1])]
        shifts = [new_edges[name][1] - old_edges[name][1] for name in new_order if name in old_edges]
        span = f"{min(shifts):+.2f} to {max(shifts):+.2f} um" if shifts else "none"
        same = old_order == new_order
        print(f"{edge:<6} {len(new_order):4d} pins, order {'kept' if same else 'CHANGED'}, shift {span}")
        if not same:
            for place, (old, new) in enumerate(zip(old_order, new_order)):
                if old != new:
                    faults.append(f"{edge} edge: place {place} holds {new} in place of {old}")
                    break
            else:
                faults.append(f"{edge} edge: {len(old_order)} pins -> {len(new_order)}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"pins {len(new_edges)}, faults {len(faults)}")
    print("LEF PINS PASS" if not faults else "LEF PINS FAIL")
    return 2 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
