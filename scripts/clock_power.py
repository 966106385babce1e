#!/usr/bin/env python3
# ============================================================================
# clock_power.py : clock network power of two layouts in parts
# ============================================================================
"""Usage: clock_power.py REFERENCE_RUN GRADE_RUN [--out FILE]

Each run is the output folder of a finished sign-off power run. The first is
the reference configuration, the second the speed grade at the same sample
rate and a faster core clock.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import power_table as pt
from power_table import fail

pt.PROGRAM = "clock_power"

MACROS = ("u_strip0.u_macro", "u_strip1.u_macro", "u_tot_i.u_macro", "u_tot_q.u_macro", "u_avg.u_macro")
FLOP_CLOCKS = {"CLK", "GATE", "GATE_N"}
MACRO_CLOCK = re.compile(r"[AB]_(BIST_)?CLK$")
MODEL_TOLERANCE = 0.001
CLOCK_SHARE = 0.9
BRANCH_LISTED = 20e-6
PARTS = (("tree", "1. Tree above the gates"), ("tree core_clk", "   of which on core_clk"),
         ("tree cfg_clk", "   of which on cfg_clk"), ("gates", f"Clock gates ({pt.GATE})"),
         ("branches", "2. Gated branches"), ("branches 1", "   of which below one gate"),
         ("branches 2", "   of which below two gates"), ("memory", "3. Memory clock pins"),
         ("memory edges", "   of which clock edges of the macros"),
         ("memory cells", "   of which clock cells serving only macros"),
         ("network", "Clock network (1, gates, 2 and the cells of 3)"),
         ("all", "Clock network and memory clock edges"),
         ("access", "Memory accesses on the clock pins (not clock)"))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\w+\[\d+:\d+\]|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/|\\\n", " ", pt.read(path), flags=re.S)
    tokens = TOKEN.findall(text)
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack, position = [root], 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token in (";", "}"):
                if token == "}":
                    stack.pop()
                position += 1
            elif tokens[position + 1] == ":":
                stack[-1]["attrs"][token] = tokens[position + 2].strip('"')
                position += 3
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    group = {"type": token, "args": args, "attrs": {}, "groups": []}
                    stack[-1]["groups"].append(group)
                    stack.append(group)
                    position = end + 2
                else:
                    stack[-1]["attrs"].setdefault(token, []).append(args)
                    position = end + 1
            else:
                raise ValueError(f"unexpected {token}")
    except (ValueError, IndexError) as error:
        fail(f"{path}: cannot parse near token {position} ({error})")
    if len(stack) != 1:
        fail(f"{path}: unbalanced groups")
    return root


def bits(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    high, low = int(bus[2]), int(bus[3])
    return [f"{bus[1]}[{bit}]" for bit in (range(high, low - 1, -1) if high >= low else range(high, low + 1))]


def scalar(group, path, pin):
    values = group["attrs"].get("values")
    if group["args"] != ["scalar"] or not values or len(values[0]) != 1:
        fail(f"{path}: {group['type']} of {pin} is not a scalar")
    try:
        return float(values[0][0])
    except ValueError:
        fail(f"{path}: cannot parse the {group['type']} of {pin}: {values[0][0]}")


def macro_model(path, name):
    """Input pins of a memory with their internal energies (pJ) by condition"""
    library = parse_liberty(path)
    cells = [group for top in library["groups"] for group in top["groups"]
             if group["type"] == "cell" and group["args"] == [name]]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells {name}, one expected")
    inputs, clocks = {}, set()

    def visit(group, direction):
        direction = group["attrs"].get("direction", direction)
        if group["type"] == "pin":
            for pin in (bit for arg in group["args"] for bit in bits(arg)):
                energies = []
                for power in (child for child in group["groups"] if child["type"] == "internal_power"):
                    if "related_pin" in power["attrs"]:
                        fail(f"{path}: internal power of {pin} has a related pin, which is not modelled here")
                    edges = {child["type"]: scalar(child, path, pin) for child in power["groups"]}
                    if set(edges) != {"rise_power", "fall_power"}:
                        fail(f"{path}: internal power of {pin} lacks a rise or fall table")
                    energies.append((power["attrs"].get("when"), edges["rise_power"], edges["fall_power"]))
                if direction == "input":
                    inputs.setdefault(pin, []).extend(energies)
                    if group["attrs"].get("clock") == "true":
                        clocks.add(pin)
                elif any(rise or fall for _, rise, fall in energies):
                    fail(f"{path}: output {pin} has internal power, which is not modelled here")
        for child in group["groups"]:
            visit(child, direction)
    visit(cells[0], None)
    return inputs, clocks


# Probability of a when condition, with independent pins as the power check
# takes them
WHEN_TOKEN = re.compile(r"\s*(\w+(?:\[\d+\])?|[!'&*|+^()])")


def when_duty(expression, duty):
    tokens, position = [], 0
    while position < len(expression.rstrip()):
        match = WHEN_TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"cannot parse the condition {expression}")
        tokens.append(match[1])
        position = match.end()
    tokens.append(None)
    index = 0

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        value = exclusive()
        while tokens[index] in ("|", "+"):
            take()
            other = exclusive()
            value = 1 - (1 - value) * (1 - other)
        return value

    def exclusive():
        value = both()
        while tokens[index] == "^":
            take()
            other = both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def both():
        value = negated()
        while tokens[index] in ("&", "*"):
            take()
            value *= negated()
        return value

    def negated():
        token = take()
        if token == "!":
            return 1 - negated()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced condition {expression}")
        elif token in ("0", "1"):
            value = float(token)
        elif token and re.fullmatch(r"\w+(\[\d+\])?", token):
            value = duty(token)
        else:
            raise ValueError(f"cannot parse the condition {expression}")
        while tokens[index] == "'":
            take()
            value = 1 - value
        return value

    value = either()
    if tokens[index] is not None:
        raise ValueError(f"cannot parse the condition {expression}")
    return value


def pin_power(macro, pin, energies, activity, held=None):
    """Internal power in W of one input pin, the enables in held forced"""
    def duty(name):
        if held and name in held:
            return held[name]
        if f"{macro}.{name}" not in activity:
            fail(f"no activity on {macro}.{name}")
        return activity[f"{macro}.{name}"][1]

    density = activity[f"{macro}.{pin}"][0]
    watts = 0.0
    for when, rise, fall in energies:
        try:
            probability = when_duty(when, duty) if when else 1.0
        except ValueError as error:
            fail(f"{macro}.{pin}: {error}")
        watts += (rise + fall) / 2 * 1e-12 * probability * density
    return watts


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
def layout_digest(report_path):
    inputs = json.loads(pt.read(report_path)).get("inputs", {})
    found = [(path, digest) for path, digest in inputs.items() if path.endswith(".def")]
    if len(found) != 1:
        fail(f"{report_path}: {len(found)} layouts among the inputs, one expected")
    return found[0]


def corner_of(run):
    script = pt.read(run / "power" / "power.tcl")
    found = re.findall(r"sg13g2_stdcell_(\w+)\.lib", script)
    if len(set(found)) != 1:
        fail(f"{run / 'power' / 'power.tcl'}: no single standard-cell corner")
    return found[0]


def clock_nets(pins, network):
    nets = {port: port for port in pt.CLOCK_PORTS}
    for name in network:
        nets.update((net, name) for pin, net in pins[name] if pin in pt.CELL_OUTPUTS)
    return nets


def place_loads(cells, pins, loads, network, sinks):
    """Every load on a clock net must be a tree cell, a clock pin or a spare gate"""
    for net, driver in clock_nets(pins, network).items():
        for name, pin in loads.get(net, []):
            cell = cells.get(name)
            if name is None:
                fail(f"clock net {net} reaches the output port, which has no part")
            if pt.SPARE.match(name):
                continue
            if name in network:
                placed = pin == ("CLK" if cell == pt.GATE else "A")
            elif (name, pin) in sinks:
                placed = pin in FLOP_CLOCKS if pt.FLOP.match(cell) else bool(MACRO_CLOCK.match(pin))
            else:
                placed = False
            if not placed:
                fail(f"cannot place {name} ({cell}, pin {pin}) on clock net {net} from {driver} in a part")


def signed_clock_cells(path):
    """Cells the sign-off run counts as clock network, from its clock survey"""
    found, finished = set(), False
    for number, line in enumerate(pt.read(path).splitlines(), 1):
        fields = line.split()
        if line == "SCRIPT FINISHED":
            finished = True
        elif len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
            if fields[1] == "clock":
                found.add(fields[2])
        elif not (len(fields) == 4 and fields[0] == "CLOCK"):
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
    if not finished:
        fail(f"{path}: the clock survey did not finish")
    return found


def serving_macros(cells, pins, loads, network, sinks):
    """Clock cells whose every sink is a memory clock pin"""
    below = {}

    def reach(name):
        if name not in below:
            found = set()
            for pin, net in pins[name]:
                if pin in pt.CELL_OUTPUTS:
                    for load, load_pin in loads.get(net, []):
                        if load in network:
                            found |= reach(load)
                        elif (load, load_pin) in sinks:
                            found.add("macro" if pt.MACRO.match(cells[load]) else "flop")
            below[name] = found
        return below[name]
    return {name for name in network if reach(name) == {"macro"}}


def measure(run, corner):
    figures = pt.load_figures(run / "report.json")
    power = pt.load_instances(run / "power" / "instances.tsv")
    activity = pt.load_activity(run / "activity" / "activity.tcl")
    clock = pt.load_clock(run / "power" / "mode.sdc", run / "activity" / "run.log.cmd", activity)
    cells, pins, drivers, loads = pt.parse_netlist(run / "layout" / "final.v")
    pt.join_power(power, cells, pins)
    if (found := corner_of(run)) != corner:
        fail(f"{run} was run at the {found} corner, not {corner}")

    network, sinks = pt.trace_clocks(cells, pins, loads)
    place_loads(cells, pins, loads, network, sinks)
    signed = signed_clock_cells(run / "power" / "clocks.log")
    for names, text in ((signed - set(network), "cells counted as clock in the sign-off run and not reached from "
                                                "the clock ports"),
                        (set(network) - signed, "cells reached from the clock ports and not counted as clock in the "
                                                "sign-off run")):
        if names:
            fail(f"{text}: {len(names)}, for example {min(names)} ({cells.get(min(names))})")
    memory_cells = serving_macros(cells, pins, loads, network, sinks)
    parts, full, gated, counts = defaultdict(list), defaultdict(list), defaultdict(list), defaultdict(int)

    def add(keys, values, input_rate, output_rate, root="core_clk", count=1):
        # A gate draws its internal power at its clock input's rate, and drives its net at its output's
        switched = {"internal": 0.0, "switching": values["switching"], "leakage": 0.0, "total": values["switching"]}
        kept = {**values, "switching": 0.0, "total": values["total"] - values["switching"]}
        for key in keys:
            parts[key].append(values)
            counts[key] += count
            if root == "core_clk":
                for share, rate in ((kept, input_rate), (switched, output_rate)):
                    (full if abs(rate / clock.rate - 1) <= pt.RATE_TOLERANCE else gated)[key].append(share)

    def rate_at(name, pin):
        if f"{name}.{pin}" not in activity:
            fail(f"no activity on the {pin} pin of clock cell {name}")
        return activity[f"{name}.{pin}"][0]

    for name, (root, depth) in network.items():
        outputs = [pin for pin, _ in pins[name] if pin in pt.CELL_OUTPUTS]
        if len(outputs) != 1:
            fail(f"clock cell {name} has {len(outputs)} outputs")
        if name in memory_cells:
            keys = ["memory", "memory cells"]
        elif cells[name] == pt.GATE:
            keys = ["gates"]
        elif depth == 0:
            keys = ["tree", f"tree {root}"]
        else:
            keys = ["branches", f"branches {min(depth, 2)}"]
        add(keys + ["network", "all"], power[name][1], rate_at(name, "CLK" if cells[name] == pt.GATE else "A"),
            rate_at(name, outputs[0]), root)

    # Branch power and open cycles a sample of each gate on core_clk
    branches = defaultdict(float)
    for name in network:
        above = name
        while True:
            net = dict(pins[above]).get("CLK" if cells[above] == pt.GATE else "A")
            above = drivers.get(net)
            if above is None or cells[above] == pt.GATE:
                break
        if above is not None and cells[name] != pt.GATE and name not in memory_cells:
            branches[above] += power[name][1]["total"]
    gates = {name: (rate_at(name, "GCLK") / (2 * pt.SAMPLE_HZ), branches[name]) for name, (root, _) in network.items()
             if cells[name] == pt.GATE and root == "core_clk"}
    network_mw = 1e3 * pt.summed(parts["network"])["total"]
    pt.check("clock network", network_mw, figures["clock_power_mw"])

    # Memories: clock edges with the memory deselected, and the accesses' excess
    for macro in MACROS:
        if macro not in cells:
            fail(f"no memory {macro} in the netlist")
        cell = cells[macro]
        inputs, clocks = macro_model(Path(pt.SRAM_LIB_DIR) / f"{cell}_{corner}.lib", cell)
        connected = {pin for pin, _ in pins[macro]}
        modelled = 0.0
        for pin, energies in inputs.items():
            if pin.split("[")[0] not in connected:
                continue
            if f"{macro}.{pin}" not in activity:
                fail(f"no activity on {macro}.{pin}")
            watts = pin_power(macro, pin, energies, activity)
            modelled += watts
            if pin in clocks:
                enable = pin.replace("CLK", "MEN")
                if enable not in inputs:
                    fail(f"{cell}: no enable {enable} for the clock pin {pin}")
                edges = pin_power(macro, pin, energies, activity, {enable: 0.0})
                rate = activity[f"{macro}.{pin}"][0]
                add(["memory", "memory edges", "all"], internal_only(edges), rate, rate, count=0)
                add(["access"], internal_only(watts - edges), 0.0, 0.0, count=0)
        internal = power[macro][1]["internal"]
        if abs(modelled - internal) > MODEL_TOLERANCE * internal:
            fail(f"internal power of {macro}: {1e3 * modelled:.4f} mW from its Liberty view and activity, "
                 f"{1e3 * internal:.4f} mW in the power run")

    return {"run": run, "clock": clock, "layout": layout_digest(run / "report.json"),
            "parts": {key: pt.summed(items) for key, items in parts.items()},
            "full": {key: pt.summed(items) for key, items in full.items()},
            "gated": {key: pt.summed(items) for key, items in gated.items()}, "counts": counts, "gates": gates}


def internal_only(watts):
    return {"internal": watts, "switching": 0.0, "leakage": 0.0, "total": watts}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def follows(run, key):
    parts = [run[kind].get(key, pt.summed([]))["total"] for kind in ("parts", "full", "gated")]
    if parts[0] and not parts[1] + parts[2]:
        return "cfg_clk", 0.0
    share = parts[1] / parts[0]
    if share >= CLOCK_SHARE:
        return "clock", share
    if share <= 1 - CLOCK_SHARE:
        return "samples", share
    return f"both, {100 * share:.0f}% clock", share


def report(reference, grade):
    runs = (reference, grade)
    clock_ratio = grade["clock"].hz / reference["clock"].hz
    if abs(clock_ratio - 1) < 0.01:
        fail("both runs clock the core alike, so the clock and the samples cannot be told apart")
    powers, energies, switching = [], [], []
    for key, label in PARTS:
        total, full, gated = ([1e3 * run[kind].get(key, pt.summed([]))["total"] for run in runs]
                              for kind in ("parts", "full", "gated"))
        kind, share = follows(reference, key)
        powers.append([label, f"{total[0]:.4f}", f"{total[1]:.4f}", f"{total[1] / total[0]:.3f}" if total[0] else "n/a",
                       f"{1 + share * (clock_ratio - 1):.3f}", kind])
        if key != "tree cfg_clk":
            energies.append([label, *(run["counts"][key] for run in runs),
                             *(f"{1e9 * watts / run['clock'].hz:.2f}" for watts, run in zip(full, runs)),
                             *(f"{1e9 * watts / pt.SAMPLE_HZ:.2f}" for watts in gated)])
        if key not in ("memory edges", "access"):
            flips = [1e3 * run["parts"].get(key, pt.summed([]))["switching"] for run in runs]
            switching.append([label, f"{flips[0]:.4f}", f"{flips[1]:.4f}",
                              f"{flips[1] / flips[0]:.3f}" if flips[0] else "n/a"])

    names = sorted(set(reference["gates"]) | set(grade["gates"]),
                   key=lambda name: -reference["gates"].get(name, (0, 0))[1])
    listed, rest = [], [[0.0, 0.0], 0]
    for name in names:
        found = [run["gates"].get(name) for run in runs]
        if None in found:
            fail(f"clock gate {name} is in one run only")
        if max(watts for _, watts in found) >= BRANCH_LISTED:
            listed.append([name.removesuffix(".u_cell"), *(f"{cycles:.2f}" for cycles, _ in found),
                           *(f"{1e3 * watts:.4f}" for _, watts in found),
                           f"{found[1][1] / found[0][1]:.3f}" if found[0][1] else "n/a"])
        else:
            rest[0] = [total + watts for total, (_, watts) in zip(rest[0], found)]
            rest[1] += 1
    listed.append([f"{rest[1]} other gates", "", "", *(f"{1e3 * watts:.4f}" for watts in rest[0]),
                   f"{rest[0][1] / rest[0][0]:.3f}" if rest[0][0] else "n/a"])

    sources = [f"{run['run']} (layout {run['layout'][0]}, sha256 {run['layout'][1]})" for run in runs]
    cycles = [run["clock"].frame_cycles // pt.SAMPLES_PER_FRAME for run in runs]
    return "\n".join([
        f"Generated by scripts/clock_power.py from {sources[0]} and {sources[1]}.\n",
        "Clock network by part\n---------------------\n",
        pt.paragraph(
            f"Table 1 splits the clock network's power in the sustained workload of each run. Release 1.4 clocks "
            f"the core at {reference['clock'].hz / 1e6:.2f} MHz with {cycles[0]} cycles a sample, the grade at "
            f"{grade['clock'].hz / 1e6:.2f} MHz with {cycles[1]}, so power that follows the clock grows by "
            f"{clock_ratio:.3f} and power that follows the samples stays. The tree above the gates holds the "
            "buffers and inverters between a clock port and the first clock gate or ungated sink, the gated "
            "branches those below a gate's output, and the clock gates are a line of their own. The memory clock "
            "pins hold the clock cells that serve nothing but memory clock pins, and the clock edges of the five "
            "memories. These are the internal power of their CLK and BIST_CLK pins with the port's MEN pin held "
            "low, from their Liberty views at the measured rates and duties. The same views and activity give "
            f"each memory's internal power in the power run within {100 * MODEL_TOLERANCE:.1f}%. The rest of "
            "those pins' power is the accesses' excess over an idle edge, which is not part of the clock network. "
            "The clock network row "
            "holds exactly the cells of the sign-off run's clock class and matches its figure within 1%. It leaves "
            "out the memories' clock edges, which the sign-off run counts with the macros."),
        pt.paragraph(
            "Follows is read from release 1.4's activity, not from the ratio. A part follows the clock when at "
            f"least {100 * CLOCK_SHARE:.0f}% of its power is drawn at the full core rate, the samples when at most "
            f"{100 - 100 * CLOCK_SHARE:.0f}% is, and cfg_clk runs at the same rate in both. Same cells is the ratio "
            "that the part would show if the grade's cells drew release 1.4's energy a toggle. The measured ratio "
            "departs from it where the grade's layout holds other cells."),
        pt.table(["Part", "Release 1.4 mW", "Grade mW", "Ratio", "Same cells", "Follows"], powers),
        pt.paragraph(
            "Table 2 gives each part's cells and splits the energy of those on core_clk by the rate of their "
            "toggles. What toggles at the full core rate is given per core cycle, all else (below a gate that "
            "opens for some cycles only) per sample. A clock gate's internal power counts at the rate of its clock "
            "pin and the switching power of its output net at the rate of its output. A memory's clock edges "
            "count at the full rate, its accesses per sample."),
        pt.table(["Part", "Cells 1.4", "Cells grade", "Per cycle 1.4 pJ", "Per cycle grade pJ",
                  "Per sample 1.4 pJ", "Per sample grade pJ"], energies),
        pt.paragraph(
            "Table 3 gives the switching power of the clock nets that each part's cells drive, wire and pin "
            "capacitance together. The nets driven by the clock ports are left out, because the power run gives "
            "a port no power."),
        pt.table(["Part", "Release 1.4 mW", "Grade mW", "Ratio"], switching),
        pt.paragraph(
            f"Table 4 gives the gated branches by the clock gate above them on core_clk, for every gate whose "
            f"branch draws at least {1e3 * BRANCH_LISTED:.2f} mW in either run. A branch holds the buffers and "
            f"inverters between the gate's output and the next gates or sinks, but those serving only memories. "
            f"Open cycles are the gate's output pulses a sample, {cycles[0]} and {cycles[1]} at the full rate."),
        pt.table(["Gate", "Open cycles 1.4", "Open cycles grade", "Branch 1.4 mW", "Branch grade mW", "Ratio"],
                 listed)])


def main():
    parser = argparse.ArgumentParser(description="Clock network power of two layouts in parts.")
    parser.add_argument("reference", type=Path)
    parser.add_argument("grade", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--corner", default="typ_1p20V_25C")
    options = parser.parse_args()
    if options.out:
        options.out.unlink(missing_ok=True)

    text = report(measure(options.reference, options.corner), measure(options.grade, options.corner))
    print(text)
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
