#!/usr/bin/env python3
# ============================================================================
# power_table.py : power of a sign-off run by class, unit and memory
# ============================================================================
"""Usage: power_table.py RUN_FOLDER [--out FILE]

RUN_FOLDER is the output folder of a finished sign-off run. The core clock
and the frame come from the run itself: the period of core_clk in its
constraints gives the cycles a sample at 15.36 MS/s, which the workload's
+sample_cycles (nine by default) and the simulated core_clk must match.

Units. Memories, clock gates, clock tree cells, spare cells and fill, tap,
tie and antenna cells are units of their own. Flops and latches take the unit of their
hierarchy, and the top level holds the top-level flops, the reset synchronizers
and the scan lockup latch. Every other cell follows its outputs forward through
unnamed combinational cells to the nearest flops, latches, clock gates and
memories, and takes the unit that most of them share (the earlier unit on a
tie). There a clock gate counts for the unit of its hierarchy, so a memory's
unit holds the macro and the cells that reach its pins first. A cell that
reaches none is traced backward in the same way, and one that reaches none
either way fails the run.
"""

import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque
from pathlib import Path

SAMPLE_HZ = 15.36e6
SAMPLES_PER_FRAME = 64
DEFAULT_SAMPLE_CYCLES = 9
CADENCE_TOLERANCE = 1e-4
RATE_TOLERANCE = 1e-3
SRAM_LIB_DIR = f"{os.environ.get('PDK_ROOT', '/opt/pdk')}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CLOCK_PORTS = ("core_clk", "cfg_clk")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("internal", "switching", "leakage", "total")
POWER_HEADER = ["Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]
CLASSES = {"clock": "Clock network", "sequential": "Sequential", "combinational": "Combinational",
           "macro": "SRAM (macros)", "pad": "Pad"}

FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
GATE = "sg13g2_slgcp_1"
CLOCK_PASS = re.compile(r"sg13g2_(buf|inv)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap|tie)")
MACRO = re.compile(r"RM_IHPSG13_")
SPARE = re.compile(r"spare_\d+_")
PAD = re.compile(r"sg13g2_IOPad")
CELL_OUTPUTS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUTS = {"A_DOUT", "B_DOUT"}

SRAMS = ("u_strip0", "u_strip1", "u_avg", "u_tot_i", "u_tot_q")
LANES = [f"lane {group}.{lane}" for group in range(4) for lane in range(4)]
UNITS = ["probe", *LANES, "drain", "iso", "fft", "butterfly", "growth", "gain", "regs", "mbist", "top", "clock tree",
         "clock gates", *SRAMS, "spares", "physical"]
GROUPS = [("Probe injector (u_probe)", ["probe"]), *[(f"Correlator {lane}", [lane]) for lane in LANES],
          ("Lanes together", LANES), ("Drain and estimator (rest of u_corr)", ["drain", "iso"]),
          ("of which u_corr.u_iso", ["iso"]), ("FFT datapath (u_fft)", ["fft", "butterfly"]),
          ("of which u_fft.u_butterfly", ["butterfly"]), ("Growth detector (u_growth)", ["growth"]),
          ("Gain controller (u_gain)", ["gain"]), ("Register file and port (u_regs, u_reg_port)", ["regs"]),
          ("Memory test (u_mbist, its collars and gate)", ["mbist"]),
          ("Top-level registers and synchronizers", ["top"]), ("Clock tree buffers and inverters", ["clock tree"]),
          (f"Clock gates ({GATE})", ["clock gates"]), *[(f"SRAM {sram}", [sram]) for sram in SRAMS],
          ("Spare cells, their ties and clock gates (spare_*)", ["spares"]),
          ("Fill, tap, tie and antenna cells", ["physical"])]
HIERARCHY = [
    (r"u_corr\.g_group\[(\d)\]\.g_lane\[(\d)\]\.", lambda match: f"lane {match[1]}.{match[2]}"),
    (r"u_corr\.u_iso\.", "iso"), (r"u_corr\.", "drain"),
    (r"u_fft\.u_butterfly\.", "butterfly"), (r"u_fft\.", "fft"),
    (r"u_probe\.", "probe"), (r"u_growth\.", "growth"), (r"u_gain\.", "gain"), (r"u_(regs|reg_port)\.", "regs"),
    (r"(u_mbist\w*|u_cg_mbist)\.", "mbist"),
    (r"(u_\w+_sync|u_cg_\w+)\.|[^.]+$", "top"),
    (r"(u_strip[01]|u_avg|u_tot_[iq])\.u_macro$", lambda match: match[1]),
]

# Totals memories at 16 lanes, with the sustained workload's W = 64 and N = 2
# (CORR_CFG n = 1, w = 6), so one window a frame
WINDOW, SWEEPS, LANE_COUNT = 64, 2, 16
SWEEP = 128 // LANE_COUNT
TOTALS_WRITES, TOTALS_READS = SWEEPS * SWEEP * LANE_COUNT, (SWEEPS - 1) * SWEEP * LANE_COUNT + 128
TOTALS_FRAMES = SWEEPS * SWEEP * WINDOW // 64
SPEC = "Reuss-ODC oscillation detector and gain-margin controller"
STRIP_READS = (6 * 32 + 32, None, "six passes of 32 butterfly operand reads, and 32 bin reads", "3.4, 5.1, 5.4")
STRIP_WRITES = (6 * 32 + 32, None, "six passes of 32 butterfly write-backs, and 32 sample writes", "3.4, 5.4")
TOTALS = ((TOTALS_WRITES + TOTALS_READS) / TOTALS_FRAMES, TOTALS_WRITES / TOTALS_FRAMES,
          f"an integration of {SWEEPS * SWEEP} windows writes {LANE_COUNT} lags a window, reads them back in every "
          f"sweep but the first, and gives the estimator 128 reads, {TOTALS_WRITES + TOTALS_READS} accesses in "
          f"{TOTALS_FRAMES} frames", "3.2, 3.3, 5.4")
NEEDED = {("u_strip0", "A"): STRIP_READS, ("u_strip1", "A"): STRIP_READS, ("u_strip0", "B"): STRIP_WRITES,
          ("u_strip1", "B"): STRIP_WRITES, ("u_avg", "A"): (128, 64, "64 bin reads and 64 average writes", "3.5, 5.4"),
          ("u_tot_i", "A"): TOTALS, ("u_tot_q", "A"): TOTALS}


PROGRAM = "power_table"


def fail(message):
    sys.exit(f"{PROGRAM}: FAIL {message}")


def read(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def load_figures(path):
    try:
        figures = json.loads(read(path))["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no figures ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: missing figure {name}")
    return figures


def load_instances(path):
    lines = read(path).splitlines()
    header = lines[0].split("\t") if lines else []
    if missing := [column for column in COLUMNS if column not in header]:
        fail(f"{path}: missing column {', '.join(missing)} in the header {header}")
    index = [header.index(column) for column in COLUMNS]
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields")
            name, cell, *watts = (fields[position] for position in index)
            if not name or not cell or name in instances:
                raise ValueError("empty or repeated instance")
            instances[name] = (cell, dict(zip(KINDS, map(float, watts))))
        except ValueError as error:
            fail(f"{path}:{number}: cannot parse ({error}): {line[:80]}")
    return instances


def load_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = read(path).splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            # The loop that applies the array closes the file, and is checked for shape only
            block = "\n".join(lines[number - 1:])
            if block.count("{") != block.count("}") or "::so::activity" not in block:
                fail(f"{path}:{number}: unbalanced closing block")
            break
        try:
            match = pattern.match(line)
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


class Clock:
    def __init__(self, sample_cycles):
        self.hz = SAMPLE_HZ * sample_cycles
        self.rate = 2 * self.hz
        self.frame_cycles = SAMPLES_PER_FRAME * sample_cycles


def load_clock(sdc_path, command_path, activity):
    periods = re.findall(r"create_clock\s+-name\s+core_clk\s+-period\s+(\S+)", read(sdc_path))
    if len(periods) != 1:
        fail(f"{sdc_path}: {len(periods)} periods of core_clk, one expected")
    try:
        period_ns = float(periods[0])
    except ValueError:
        fail(f"{sdc_path}: cannot parse the period of core_clk: {periods[0]}")
    cycles = round(1 / (SAMPLE_HZ * period_ns * 1e-9)) if period_ns > 0 else 0
    if cycles < 1 or abs(SAMPLE_HZ * cycles * period_ns * 1e-9 - 1) > CADENCE_TOLERANCE:
        fail(f"core_clk at {period_ns:.4f} ns is no whole number of cycles a sample at {SAMPLE_HZ / 1e6:.2f} MS/s")

    # The workload's cadence, from the bench's command line
    command = read(command_path)
    if "+test=" not in command:
        fail(f"{command_path}: no +test= in the bench command")
    given = re.findall(r"\+sample_cycles=(\S*)", command)
    if len(given) > 1 or (given and not given[0].isdigit()):
        fail(f"{command_path}: cannot parse +sample_cycles: {' '.join(given)}")
    workload = int(given[0]) if given else DEFAULT_SAMPLE_CYCLES
    if workload != cycles:
        fail(f"the workload runs {workload} cycles a sample, but core_clk at {period_ns:.4f} ns in the constraints "
             f"gives {cycles}")

    clock = Clock(cycles)
    if "core_clk" not in activity:
        fail("no activity on core_clk")
    if abs(activity["core_clk"][0] / clock.rate - 1) > RATE_TOLERANCE:
        fail(f"core_clk toggles {activity['core_clk'][0]:.5g} times/s in the workload, not the "
             f"{clock.rate:.5g} of its period of {period_ns:.4f} ns")
    return clock


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path), flags=re.S)
    modules = re.findall(r"^\s*module\s+\S+\s*\(.*?\);(.*?)^\s*endmodule", text, re.S | re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, one flat module expected")
    ranges, ports, cells, pins = {}, {}, {}, {}

    def nets(expression):
        found = []
        for item in expression.strip("{} \n").split(","):
            name = re.sub(r"[\\\s]", "", item)
            if not name or re.fullmatch(r"\d+'[bodhBODH]\w+|\d+", name):
                continue
            if name in ranges:
                high, low = ranges[name]
                found += [f"{name}[{bit}]" for bit in range(high, low - 1, -1) or range(high, low + 1)]
            else:
                found.append(name)
        return found

    for statement in filter(None, map(str.strip, modules[0].split(";"))):
        if declaration := re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S):
            for name in nets(declaration[4]):
                if declaration[2]:
                    ranges[name] = (int(declaration[2]), int(declaration[3]))
                if declaration[1] != "wire":
                    ports.update((net, declaration[1]) for net in nets(name))
        elif instance := re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S):
            connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance[3])
            if re.sub(r"\.(\w+)\s*\(([^()]*)\)|[,\s]", "", instance[3]):
                fail(f"{path}: cannot parse the connections of {instance[2]}")
            name = instance[2].lstrip("\\")
            cells[name] = instance[1]
            pins[name] = [(pin, net) for pin, expression in connections for net in nets(expression)]
        else:
            fail(f"{path}: cannot parse: {statement[:80]}")

    drivers, loads = {port: None for port, direction in ports.items() if direction == "input"}, defaultdict(list)
    for port in (port for port, direction in ports.items() if direction != "input"):
        loads[port].append((None, port))
    for name, connections in pins.items():
        cell = cells[name]
        outputs = MACRO_OUTPUTS if MACRO.match(cell) else CELL_OUTPUTS if cell.startswith("sg13g2_") else None
        if outputs is None:
            fail(f"{path}: unknown cell family {cell} of {name}")
        for pin, net in connections:
            if pin in outputs:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return cells, pins, drivers, loads


def join_power(power, cells, pins):
    # Fill cells are left out of the netlist
    for name, (cell, _) in power.items():
        if name not in pins and not PHYSICAL.match(cell):
            fail(f"{name} ({cell}) has power but is not in the netlist")
        if cells.setdefault(name, cell) != cell:
            fail(f"{name} is {cell} in the power table and {cells[name]} in the netlist")
        pins.setdefault(name, [])
    if missing := [name for name in cells if name not in power]:
        fail(f"{len(missing)} netlist instances have no power, for example {missing[0]}")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(cells, pins, loads):
    network, sinks = {}, {}
    queue = deque((port, port, 0) for port in CLOCK_PORTS)
    while queue:
        net, root, level = queue.popleft()
        for name, pin in loads.get(net, []):
            if name is None or name in network:
                continue
            cell = cells[name]
            if SPARE.match(name):
                continue
            if CLOCK_PASS.match(cell) or (cell == GATE and pin == "CLK"):
                depth = level + (cell == GATE)
                network[name] = (root, depth)
                queue.extend((out, root, depth) for out_pin, out in pins[name] if out_pin in CELL_OUTPUTS)
            elif FLOP.match(cell) or MACRO.match(cell):
                sinks[name, pin] = (root, level)
    return network, sinks


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def search(start, step, network, target):
    seen, frontier = {start}, [start]
    while frontier:
        found, following = [], []
        for name in frontier:
            for other in step(name):
                if other is not None and other not in seen and (other in target or other not in network):
                    seen.add(other)
                    (found if other in target else following).append(other)
        if found:
            counts = Counter(target[name] for name in found)
            return next(unit for unit in UNITS if counts.get(unit) == max(counts.values()))
        frontier = following
    return None


def assign_units(cells, pins, drivers, loads, network):
    target = {}
    for name in (name for name, cell in cells.items() if FLOP.match(cell) or cell == GATE or MACRO.match(cell)):
        pattern, unit = next((entry for entry in HIERARCHY if re.match(entry[0], name)), (None, None))
        target[name] = unit(re.match(pattern, name)) if callable(unit) else unit
    if None in target.values():
        fail(f"no unit for {', '.join(name for name, unit in target.items() if unit is None)}")

    def forward(name):
        return [load for _, net in pins[name] if drivers.get(net) == name for load, _ in loads.get(net, [])]

    def backward(name):
        return [drivers.get(net) for _, net in pins[name] if drivers.get(net) != name]

    units, rule = {}, Counter()
    for name, cell in cells.items():
        if SPARE.match(name):
            units[name] = "spares"
        elif PHYSICAL.match(cell):
            units[name] = "physical"
        elif cell == GATE:
            units[name] = "clock gates"
        elif name in network:
            units[name] = "clock tree"
        elif name in target:
            units[name] = target[name]
        else:
            for way, step in (("forward", forward), ("backward", backward)):
                if unit := search(name, step, network, target):
                    units[name] = unit
                    rule[way] += 1
                    break
            else:
                fail(f"no unit for {name} ({cell}): it reaches no flop, latch, clock gate or memory")
    return units, rule


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule, ""])


def paragraph(text):
    return textwrap.fill(text, 100) + "\n"


def power_row(label, parts, total, *counts):
    return [label, *counts, f"{1e3 * parts['internal']:.4f}", f"{1e3 * parts['switching']:.4f}",
            f"{1e3 * parts['leakage']:.5f}", f"{1e3 * parts['total']:.4f}", f"{100 * parts['total'] / total:.2f}"]


def summed(items):
    items = list(items)
    return {kind: sum(parts[kind] for parts in items) for kind in KINDS}


def check(label, found_mw, figure_mw):
    if abs(found_mw - figure_mw) > max(0.01 * abs(figure_mw), 0.01):
        fail(f"{label}: {found_mw:.4f} mW here, {figure_mw:.4f} mW in report.json")


def rate_of(activity, pin, clock):
    if pin not in activity:
        fail(f"no activity on {pin}")
    return activity[pin][0], activity[pin][1], abs(activity[pin][0] / clock.rate - 1) <= RATE_TOLERANCE


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def group_rows(values, make):
    return [make(label, [value for unit in names for value in values.get(unit, [])]) for label, names in GROUPS
            if any(unit in values for unit in names)]


def by_class(power, network, figures, total, workload="the sustained workload", corner="typical"):
    groups = defaultdict(list)
    for name, (cell, parts) in power.items():
        groups["macro" if MACRO.match(cell) else "pad" if PAD.match(cell) else "clock" if name in network
               else "sequential" if FLOP.match(cell) else "combinational"].append(parts)
    everything = summed(parts for _, parts in power.values())
    for kind in KINDS[:3]:
        check(f"{kind} power", 1e3 * everything[kind], figures[f"{kind}_power_mw"])
    for kind in CLASSES:
        check(f"{CLASSES[kind]} class", 1e3 * summed(groups[kind])["total"], figures[f"{kind}_power_mw"])
    rows = [power_row(CLASSES[kind], summed(groups[kind]), total) for kind in CLASSES]
    return ["Power by class\n--------------\n", paragraph(
        f"Table 1 gives the power of {workload} ({figures['workload_ns'] / 1e3:.1f} us) at the {corner} "
        "corner by class of cell. The clock network is every buffer, inverter and clock gate reached from core_clk "
        "or cfg_clk through buffers, inverters and clock gates, but the spare groups' clock gates, whose enables "
        "are tied low and which the sign-off run counts as combinational. Every class total and the internal, switching and "
        "leakage sums are within 1% (or 0.01 mW) of the sign-off run's own figures."),
        table(["Class", *POWER_HEADER], rows + [power_row("Total", everything, total)])]


def by_unit(power, units, rule, network, cells, total):
    members = defaultdict(list)
    for name, (_, parts) in power.items():
        members[units[name]].append(parts)
    rows = group_rows(members, lambda label, parts: power_row(label, summed(parts), total, len(parts)))
    rows.append(power_row("Total", summed(parts for _, parts in power.values()), total, len(power)))
    gates = {name.removesuffix(".u_cell"): clock for name, clock in network.items() if cells[name] == GATE}
    coarse = sorted(name for name, clock in gates.items() if clock == ("core_clk", 1))
    fine = sorted(name for name in gates if name.startswith("u_cg_") and name not in coarse)
    return ["Power by unit\n-------------\n", paragraph(
        "Table 2 gives the power of each unit. Correlator lane G.L is u_corr.g_group[G].g_lane[L]. Lanes together "
        "and the rows beginning with 'of which' are subtotals, left out of the total. "
        f"{' '.join(__doc__.split('Units. ')[1].split())} Of {sum(rule.values())} such cells, {rule['forward']} "
        f"were placed forward and {rule['backward']} backward."),
        table(["Unit", "Cells", *POWER_HEADER], rows),
        paragraph(f"The {len(gates)} clock gates include {len(coarse)} on the first level below the core_clk root, "
                  f"the coarse gates {', '.join(coarse)}. The other top-level gates, {' and '.join(fine)}, are "
                  "fine gates below them.")]


def by_clock_rate(power, units, sinks, cells, activity, clock):
    flops = defaultdict(list)
    for (name, pin), (root, level) in sinks.items():
        if FLOP.match(cells[name]):
            kind = "cfg" if root == "cfg_clk" else "full" if rate_of(activity, f"{name}.{pin}", clock)[2] else "gated"
            flops[units[name]].append((kind, level > 0, power[name][1]["total"]))
    # Spare flops sit behind gates held off, which the trace does not enter
    needed = sum(1 for name, cell in cells.items() if FLOP.match(cell) and not SPARE.match(name))
    if (found := sum(map(len, flops.values()))) != needed:
        fail(f"{found} flops and latches have a traced clock, of {needed}")

    def row(label, entries):
        return [label, len(entries), sum(behind for _, behind, _ in entries)] + [
            value for kind in ("full", "gated", "cfg") for value in (
                sum(1 for entry in entries if entry[0] == kind),
                f"{1e3 * sum(watts for entry_kind, _, watts in entries if entry_kind == kind):.4f}")]
    rows = group_rows(flops, row) + [row("Total", [entry for entries in flops.values() for entry in entries])]
    return [paragraph(
        "Table 3 counts the flops and latches of each unit by the rate at their clock pin. Full rate is "
        f"{clock.rate / 1e6:.2f}e6 transitions/s within {100 * RATE_TOLERANCE:.1f}% (core_clk in every cycle), and "
        "gated is any lower rate on core_clk. Those on cfg_clk are counted apart. Behind a gate counts those with a "
        "clock gate between them and their clock port. The power is that of the flops alone."),
        table(["Unit", "Flops", "Behind a gate", "Full rate", "mW", "Gated", "mW", "cfg_clk", "mW"], rows)]


def memory_accesses(cells, activity, clock):
    rows = []
    for sram in SRAMS:
        macro = f"{sram}.u_macro"
        if macro not in cells:
            fail(f"no memory {macro} in the netlist")
        for port in ("A", "B") if "_2P_" in cells[macro] else ("A",):
            pin_clock, enable, write = (rate_of(activity, f"{macro}.{port}_{pin}", clock)
                                        for pin in ("CLK", "MEN", "WEN"))
            if not pin_clock[2]:
                fail(f"{macro}.{port}_CLK toggles {pin_clock[0]:.5g} times/s, not at the full core rate, "
                     "so the duty of MEN does not count its accesses")
            need = NEEDED.get((sram, port), ("not given by the specification", "", "", ""))
            rows.append([f"{sram} {port}", f"{pin_clock[0] / 1e6:.2f}", f"{enable[1]:.4f}",
                         f"{clock.frame_cycles * enable[1]:.1f}", f"{clock.frame_cycles * write[1]:.1f}",
                         f"{need[0]:g}", "" if need[1] is None else f"{need[1]:g}", need[3]])
    described = defaultdict(list)
    for (sram, port), need in NEEDED.items():
        described[need[2]].append(f"{sram} {port}")
    return ["Memory accesses\n---------------\n", paragraph(
        f"Table 4 gives the accesses of each memory port per frame of {clock.frame_cycles} cycles, the duty of its "
        f"MEN pin times {clock.frame_cycles}. The CLK pin of every port toggles at the full core rate in the workload "
        "(CLK rate, in 1e6 transitions/s), so each cycle with MEN high is one access. WEN high is the duty of WEN "
        f"times {clock.frame_cycles}. WEN can be high outside an access, so it bounds the writes from above only. The "
        f"needed accesses and writes per frame are counted from {SPEC}, in the sections given. For the totals "
        f"memories the count takes W = {WINDOW} and N = {SWEEPS}, the correlator setting of the sustained workload, "
        f"at {LANE_COUNT} lanes, and it leaves out register reads. Slot starts, where the first 128 samples only "
        "fill the probe delay line, and integrations abandoned on a gain change can lower the measured count."),
        table(["Port", "CLK rate", "MEN duty", "Accesses", "WEN high", "Needed", "Needed writes", "Sections"], rows),
        "The needed counts per frame are made up as follows:\n",
        *[textwrap.fill(f"- {', '.join(ports)}: {text}.", 100, subsequent_indent="  ")
          for text, ports in described.items()], ""]


# Energy of one CLK edge of a two-port strip port, by the state of its
# enables, from the memory's own Liberty view
CLOCK_STATES = {"read": "A_MEN & !A_WEN & A_REN", "write": "A_MEN & A_WEN & !A_REN",
                "idle_a": "!A_MEN & !A_WEN & A_REN", "idle_b": "!A_MEN & A_WEN & !A_REN"}


def clock_energies(path):
    text = read(path)
    start = text.find("pin(A_CLK)")
    end = text.find("pin(", start + 1)
    if start < 0:
        fail(f"{path}: no pin A_CLK")
    block = text[start:end]
    energies = {}
    for name, state in CLOCK_STATES.items():
        pattern = re.escape(state).replace(r"\ ", r"\s*")
        match = re.search(r'when\s*:\s*"\s*' + pattern + r'\s*";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.]+)\)',
                          block)
        if not match:
            fail(f"{path}: no A_CLK rise energy when {state}")
        energies[name] = float(match[1])
    return energies


def strip_energy(power, cells, corner, clock):
    rows = []
    reads, writes = STRIP_READS[0], STRIP_WRITES[0]
    idle = clock.frame_cycles - reads
    frames_per_s = clock.hz / clock.frame_cycles
    for sram in ("u_strip0", "u_strip1"):
        macro = f"{sram}.u_macro"
        cell = cells.get(macro)
        if cell is None:
            fail(f"no memory {macro} in the netlist")
        lib = Path(SRAM_LIB_DIR) / f"{cell}_{corner}.lib"
        energy = clock_energies(lib)
        frame_pj = reads * energy["read"] + writes * energy["write"] + idle * (energy["idle_a"] + energy["idle_b"])
        idle_mw = idle * (energy["idle_a"] + energy["idle_b"]) * frames_per_s * 1e-9
        liberty_mw = frame_pj * frames_per_s * 1e-9
        internal_mw = 1e3 * power[macro][1]["internal"]
        rows.append([sram, cell, f"{energy['read']:.2f}", f"{energy['write']:.2f}",
                     f"{energy['idle_a']:.3f} / {energy['idle_b']:.3f}", f"{idle_mw:.3f}", f"{liberty_mw:.3f}",
                     f"{internal_mw:.3f}", f"{internal_mw - liberty_mw:+.3f}"])
    return ["Strip energy\n------------\n", paragraph(
        f"Table 5 sets each FFT strip's internal power in the power check beside the power that its Liberty view "
        f"({corner}) gives for {reads} reads on port A, {writes} writes on port B and {idle} idle edges on each "
        f"port a frame of {clock.frame_cycles} cycles, at {frames_per_s / 1e3:.0f} thousand frames a second. Read, "
        "write and idle energies are those of a CLK edge in pJ, with the functional side's static WEN and REN "
        "(port A reads, port B writes). The difference is the check's own weighing of the enables."),
        table(["Strip", "Memory", "Read pJ", "Write pJ", "Idle pJ A / B", "Idle mW", "Liberty mW", "Check mW",
               "Difference"], rows), ""]


# ----------------------------------------------------------------------------
# Memory test window
# ----------------------------------------------------------------------------
# Accesses of each memory's test with all five selected (specification,
# section 4.1, Table 9)
TEST_ACCESSES = {"u_tot_i": 25 * 256, "u_tot_q": 25 * 256, "u_strip0": 54 * 256, "u_strip1": 54 * 256,
                 "u_avg": 25 * 64}


def test_window(power, cells, activity, figures, total, clock):
    cycles = figures["workload_ns"] * 1e-9 * clock.hz
    rows, macros = [], []
    for sram in SRAMS:
        macro = f"{sram}.u_macro"
        if macro not in cells:
            fail(f"no memory {macro} in the netlist")
        counts, rates = defaultdict(list), []
        for port in ("A", "B") if "_2P_" in cells[macro] else ("A",):
            for pins in ("", "BIST_"):
                pin_clock, enable, write = (rate_of(activity, f"{macro}.{port}_{pins}{pin}", clock)
                                            for pin in ("CLK", "MEN", "WEN"))
                rates.append(pin_clock[0])
                counts[pins, "accesses"].append(cycles * enable[1])
                counts[pins, "writes"].append(cycles * write[1])
        parts = power[macro][1]
        macros.append(parts)
        rows.append([sram, f"{100 * min(rates) / clock.rate:.2f}",
                     *(" / ".join(f"{value:.0f}" for value in counts[key])
                       for key in (("BIST_", "accesses"), ("BIST_", "writes"), ("", "accesses"))),
                     f"{TEST_ACCESSES[sram]:,}", f"{1e3 * parts['internal']:.4f}", f"{1e3 * parts['total']:.4f}",
                     f"{100 * parts['total'] / total:.2f}"])
    together = summed(macros)
    rows.append(["All five", "", "", "", "", f"{sum(TEST_ACCESSES.values()):,}", f"{1e3 * together['internal']:.4f}",
                 f"{1e3 * together['total']:.4f}", f"{100 * together['total'] / total:.2f}"])
    return ["Memory test window\n------------------\n", paragraph(
        f"The window spans {figures['workload_ns'] / 1e3:.1f} us, {cycles:,.0f} core cycles at "
        f"{clock.hz / 1e6:.2f} MHz, and draws {figures['workload_energy_nj']:.1f} nJ. Table 4 gives each memory's "
        "accesses in the window on its BIST pins and on its functional pins, the duty of the MEN pins times the "
        "window's cycles (port A / port B), and the BIST_WEN duty in the same way. Needed is the count of its test "
        "with all five memories selected, from the specification (section 4.1). Clock is the slowest of its CLK "
        "and BIST_CLK pins in % of the full core rate. The memories' clock stops when their gate closes after the "
        "test, so a window that reaches past the test's end has a clock below the full rate, and a cycle with MEN "
        "high on a stopped clock would still count as an access. The power is that of the macro alone. Cells that "
        "reach its pins first, the test's collars among them, are in Table 2."),
        table(["Memory", "Clock %", "BIST accesses", "BIST_WEN high", "Functional accesses", "Needed",
               "Internal mW", "Total mW", "Share %"], rows), ""]


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and memory.")
    parser.add_argument("run", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--window", choices=("sustained", "test"), default="sustained",
                        help="test: a window over one memory test, in place of the sustained workload's frames")
    options = parser.parse_args()
    if options.out:
        options.out.unlink(missing_ok=True)

    run = options.run
    figures = load_figures(run / "report.json")
    power = load_instances(run / "power" / "instances.tsv")
    activity = load_activity(run / "activity" / "activity.tcl")
    clock = load_clock(run / "power" / "mode.sdc", run / "activity" / "run.log.cmd", activity)
    cells, pins, drivers, loads = parse_netlist(run / "layout" / "final.v")

    join_power(power, cells, pins)
    network, sinks = trace_clocks(cells, pins, loads)
    units, rule = assign_units(cells, pins, drivers, loads, network)
    total = sum(parts["total"] for _, parts in power.values())
    check("total power", 1e3 * total, figures["power_mw"])

    text = "\n".join([f"Generated by scripts/power_table.py from {run}.\n",
                      *(by_class(power, network, figures, total, "the memory test's window",
                                 options.corner.split("_")[0].replace("typ", "typical"))
                        if options.window == "test" else by_class(power, network, figures, total)),
                      *by_unit(power, units, rule, network, cells, total),
                      *by_clock_rate(power, units, sinks, cells, activity, clock),
                      *(test_window(power, cells, activity, figures, total, clock) if options.window == "test" else
                        [*memory_accesses(cells, activity, clock),
                         *strip_energy(power, cells, options.corner, clock)])])
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
