#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare groups and revision ties of a routed layout
# ============================================================================
"""Usage: spare_check.py --netlist V --def DEF --settings TCL [--settings TCL] --report FILE
                      [--share PERCENT] [--reach UM] [--pair-gap UM]

Exits 1 unless every spare group holds each kind of flow/settings.tcl with
its master, every spare input is tied (reset pins high, the rest low), the
flops hang on their group's clock gate, whose clock comes from the core_clk
or cfg_clk tree (through spare_clock_gate of the settings, where one is set)
and whose enable is tied low, every spare output is open,
spares (ties not counted) are at least --share percent of the standard
cells, every unit's registers lie within --reach of a group of their clock
domain, and each bit of every revision code (revision_codes of the
settings) has its tie pair side by side. A later --settings file overrides
an earlier one, as the flow reads a configuration's settings after the
common ones.
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import read_instances  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
CLOCK_PORTS = ("core_clk", "cfg_clk")

# Register units by name, the first match counts
UNITS = [
    ("correlator lanes",      "core_clk", re.compile(r"^u_corr\.(g_group|bank_|delay_sign|probe_select)")),
    ("drain and estimator",   "core_clk", re.compile(r"^u_corr\.")),
    ("FFT butterfly",         "core_clk", re.compile(r"^u_fft\.u_butterfly\.")),
    ("FFT datapath",          "core_clk", re.compile(r"^u_fft\.")),
    ("growth detector",       "core_clk", re.compile(r"^u_growth\.")),
    ("gain controller",       "core_clk", re.compile(r"^u_gain\.")),
    ("register file, core",   "core_clk", re.compile(r"^u_regs\.")),
    ("memory test",           "core_clk", re.compile(r"^u_mbist")),
    ("register file, cfg",    "cfg_clk",  re.compile(r"^u_reg_port\.")),
]


class Failed(Exception):
    pass


def last_setting(settings, pattern):
    """The match in the last settings file that sets the value."""
    found = None
    for path in settings:
        found = re.search(pattern, Path(path).read_text(), re.S | re.M) or found
    return found


def read_spare_kinds(settings):
    found = last_setting(settings, r"^set spare_cells \{(.*?)^\}")
    if not found:
        raise Failed(f"{' '.join(settings)}: no spare_cells list")
    words = found.group(1).split()
    if not words or len(words) % 2:
        raise Failed(f"{' '.join(settings)}: spare_cells is not a list of kind and master pairs")
    return dict(zip(words[::2], words[1::2]))


def read_clock_gate(settings):
    found = last_setting(settings, r"^set spare_clock_gate[ \t]+(\S*)[ \t]*$")
    return found.group(1).strip("{}") if found else ""


def read_revision_codes(settings):
    found = last_setting(settings, r"^set revision_codes[ \t]+\{([^}]*)\}")
    if not found or not found.group(1).split():
        raise Failed(f"{' '.join(settings)}: no revision_codes list")
    return found.group(1).split()


def read_places(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(section):
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if not places:
        raise Failed(f"{def_file}: no placed components")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--report", required=True)
    parser.add_argument("--share", type=float, default=1.0)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--pair-gap", type=float, default=5.0)
    arguments = parser.parse_args()

    lines = []
    failures = []

    def fail(message):
        failures.append(message)
        lines.append(f"FAIL {message}")

    try:
        kinds = read_spare_kinds(arguments.settings)
        clock_gate = read_clock_gate(arguments.settings)
        codes = read_revision_codes(arguments.settings)
        instances = read_instances(arguments.netlist)
        places = read_places(arguments.def_file)
    except (Failed, OSError, ValueError, AttributeError) as error:
        print(f"spare_check: {error}")
        print("SPARE CHECK FAIL")
        return 1

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def clock_root(net):
        seen = set()
        while net not in CLOCK_PORTS:
            if net in seen or net not in drivers:
                return None
            seen.add(net)
            name, _ = drivers[net]
            cell, pins = instances[name]
            if clock_gate and name == clock_gate and "lgcp" in cell:
                net = pins.get("CLK")
            elif not REPEATER.match(cell):
                return None
            else:
                net = pins.get("A")
        return net

    # The tree builder may buffer a spare gate's clock
    def clock_sinks(net):
        sinks = []
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if REPEATER.match(cell):
                sinks.extend(clock_sinks(next(pins[out] for out in pins if out in OUTPUT_PINS)))
            else:
                sinks.append(name)
        return sinks

    def clock_source(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, _ = drivers[net]
            cell, pins = instances[name]
            if not REPEATER.match(cell):
                return net
            net = pins.get("A")
        return net

    # Groups
    groups = {}
    for name in instances:
        found = re.fullmatch(r"(spare_\d\d)_(\w+)", name)
        if found:
            groups.setdefault(found.group(1), {})[found.group(2)] = name
    if not groups:
        fail("no spare groups in the netlist")

    spare_cells = 0
    group_places = {}
    domains = {}
    for group, members in sorted(groups.items()):
        low_nets = set()
        for kind, name in members.items():
            cell, pins = instances[name]
            if re.fullmatch(r"low\d", kind):
                if cell != "sg13g2_tielo":
                    fail(f"{name}: {cell}, not a tie-low cell")
                low_nets.add(pins.get("L_LO"))
            elif kind == "high":
                if cell != "sg13g2_tiehi":
                    fail(f"{name}: {cell}, not a tie-high cell")
            elif kind not in kinds:
                fail(f"{name}: kind {kind} is not in the spare list")
        high_net = instances[members["high"]][1].get("L_HI") if "high" in members else None

        for kind, master in kinds.items():
            name = members.get(kind)
            if name is None:
                fail(f"{group}: no {kind} ({master})")
                continue
            cell, pins = instances[name]
            spare_cells += 1
            if cell != master:
                fail(f"{name}: {cell} in place of {master}")
            for pin, net in pins.items():
                if pin in ("VDD", "VSS"):
                    continue
                if pin == "GCLK":
                    expected = f"{group}_clock"
                    flops = sorted(members.get(k, "") for k in kinds if kinds[k].startswith("sg13g2_sdf"))
                    if net != expected or sorted(clock_sinks(net)) != flops:
                        fail(f"{name}/GCLK: drives {net} with sinks {sorted(clock_sinks(net))}")
                elif pin in OUTPUT_PINS:
                    if net and loads.get(net):
                        fail(f"{name}/{pin}: drives {loads[net]}")
                elif pin == "CLK" and "lgcp" in cell:
                    root = clock_root(net)
                    if root is None:
                        fail(f"{name}/CLK: net {net} is not on a clock tree from a clock port")
                    domains[group] = root
                elif pin == "CLK":
                    if clock_source(net) != f"{group}_clock":
                        fail(f"{name}/CLK: on {net}, not behind {group}_clock")
                elif pin == "RESET_B":
                    if net != high_net:
                        fail(f"{name}/RESET_B: on {net}, not on the group's tie-high net")
                elif net not in low_nets:
                    fail(f"{name}/{pin}: on {net}, not on a tie-low net of its group")
        coordinates = [places[name][1:3] for name in members.values() if name in places]
        if len(coordinates) != len(members):
            fail(f"{group}: cells missing from the DEF")
        if coordinates:
            group_places[group] = (sum(x for x, _ in coordinates) / len(coordinates),
                                   sum(y for _, y in coordinates) / len(coordinates))
        spread = max((math.hypot(x - group_places[group][0], y - group_places[group][1])
                      for x, y in coordinates), default=0.0)
        lines.append(f"{group}  {domains.get(group, '?'):8s}  x {group_places.get(group, (0, 0))[0]:7.1f}  "
                     f"y {group_places.get(group, (0, 0))[1]:7.1f}  cells {len(members):3d}  spread {spread:5.1f} um")

    # Share of the standard cells
    standard = sum(1 for cell, _ in instances.values() if cell.startswith("sg13g2_"))
    share = 100.0 * spare_cells / standard if standard else 0.0
    lines.append("")
    lines.append(f"standard cells {standard}, spare cells {spare_cells} (ties not counted), share {share:.2f}%")
    if share < arguments.share:
        fail(f"spare share {share:.2f}% below {arguments.share}%")
    for kind, master in kinds.items():
        lines.append(f"  {kind:7s} {master:18s} {sum(1 for members in groups.values() if kind in members)}")

    # Reach of every unit
    lines.append("")
    lines.append(f"{'unit':24s} {'domain':9s} {'registers':>9s} {'mean':>7s} {'p95':>7s} {'max':>7s}  (um to the nearest group)")
    claimed = set()
    for unit, domain, pattern in UNITS:
        sites = [place for group, place in group_places.items() if domains.get(group) == domain]
        distances = []
        for name, (cell, _) in instances.items():
            if name in claimed or not cell.startswith("sg13g2_sdf") or not pattern.match(name):
                continue
            claimed.add(name)
            if name not in places or not sites:
                continue
            _, x, y, _ = places[name]
            distances.append(min(math.hypot(x - sx, y - sy) for sx, sy in sites))
        if not distances:
            fail(f"{unit}: no registers or no group on {domain}")
            continue
        distances.sort()
        p95 = distances[min(len(distances) - 1, int(0.95 * len(distances)))]
        lines.append(f"{unit:24s} {domain:9s} {len(distances):9d} {sum(distances) / len(distances):7.1f} "
                     f"{p95:7.1f} {distances[-1]:7.1f}")
        if distances[-1] > arguments.reach:
            fail(f"{unit}: a register {distances[-1]:.1f} um from the nearest group, over {arguments.reach} um")

    # Revision tie pairs
    lines.append("")
    for code, bit in ((code, bit) for code in codes for bit in range(8)):
        high = f"{code}.g_bit[{bit}].u_high"
        low = f"{code}.g_bit[{bit}].u_low"
        if high not in instances or low not in instances or high not in places or low not in places:
            fail(f"revision bit {bit} of {code}: tie pair incomplete")
            continue
        high_loads = len(loads.get(instances[high][1].get("L_HI"), [])) if instances[high][1].get("L_HI") else 0
        low_loads = len(loads.get(instances[low][1].get("L_LO"), [])) if instances[low][1].get("L_LO") else 0
        gap = math.hypot(places[high][1] - places[low][1], places[high][2] - places[low][2])
        value = 1 if high_loads else 0
        lines.append(f"revision bit {bit} of {code}: {value}, loads high {high_loads} low {low_loads}, "
                     f"cells {gap:.2f} um apart")
        if sorted((high_loads, low_loads)) != [0, 1]:
            fail(f"revision bit {bit} of {code}: loads {high_loads} and {low_loads} on its pair")
        if gap > arguments.pair_gap:
            fail(f"revision bit {bit} of {code}: tie pair {gap:.2f} um apart")

    verdict = "SPARE CHECK FAIL" if failures else "SPARE CHECK PASS"
    lines.append("")
    lines.append(verdict)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("spare_")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
