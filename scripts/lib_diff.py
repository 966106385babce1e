#!/usr/bin/env python3
# ============================================================================
# lib_diff.py : pins, arcs and timing of two odc Liberty models
# ============================================================================
"""Usage: lib_diff.py [--corner CORNER]... [--report FILE] REFERENCE NEW

REFERENCE and NEW are either two views folders, compared in each corner,
or two Liberty files. The pins, buses and timing arcs must be equal. The
capacitance and the timing tables are reported with their differences.
With --report the whole report goes to FILE, and only the summaries and
the verdict to the terminal. The last line is the verdict, and the exit status is 1 on any failure,
including a missing, unreadable or empty model.
"""

import argparse
import os
import re
import sys
from collections import Counter

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]

TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint"]

PIN_FIGURES = ["capacitance", "rise_capacitance", "fall_capacitance", "max_transition",
               "max_capacitance"]

# Library attributes that must agree, or the two models are not the same
# corner in the same units
LIBRARY_KEYS = ["time_unit", "capacitive_load_unit", "nom_process", "nom_temperature",
                "nom_voltage", "voltage_map"]

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\[ \t]*\r?\n)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-\[\]!$']+)
  | (?P<punct>[(){}:;,])
""", re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def value(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
def tokens(path, text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if rest.startswith("/*") or rest.strip() == "\\" or (rest.startswith('"') and '"' not in rest[1:]):
                raise LibertyError(f"{path}:{line}: unexpected end of file")
            raise LibertyError(f"{path}:{line}: unparsed text: {rest[:30]!r}")
        kind = match.lastgroup
        token = match.group()
        if kind in ("word", "string", "punct"):
            yield kind, token.strip('"') if kind == "string" else token, line
        line += token.count("\n")
        position = match.end()
    yield "end", "", line


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path, errors="strict") as lib:
            text = lib.read()
        self.stream = tokens(path, text)
        self.current = next(self.stream)

    def fail(self, message):
        if self.current[0] == "end":
            message = "unexpected end of file"
        raise LibertyError(f"{self.path}:{self.current[2]}: {message}")

    def take(self, kind=None, text=None):
        token = self.current
        if (kind and token[0] != kind) or (text is not None and token[1] != text):
            self.fail(f"expected {text or kind}, found {token[1] or token[0]!r}")
        self.current = next(self.stream)
        return token

    def at(self, text):
        return self.current[0] == "punct" and self.current[1] == text

    def arguments(self):
        args = []
        self.take("punct", "(")
        while not self.at(")"):
            if self.current[0] not in ("word", "string"):
                self.fail(f"expected an argument, found {self.current[1] or self.current[0]!r}")
            args.append(self.take()[1])
            if not self.at(")"):
                self.take("punct", ",")
        self.take("punct", ")")
        return args

    def statements(self, group):
        while not self.at("}"):
            _, key, line = self.take("word")
            if self.at(":"):
                self.take()
                if self.current[0] not in ("word", "string"):
                    self.fail(f"no value for {key}")
                value = self.take()[1]
                self.take("punct", ";")
                group.attributes.setdefault(key, []).append(value)
            elif self.at("("):
                args = self.arguments()
                if self.at("{"):
                    self.take()
                    child = Group(key, args, line)
                    self.statements(child)
                    self.take("punct", "}")
                    group.groups.append(child)
                else:
                    if self.at(";"):
                        self.take()
                    group.attributes.setdefault(key, []).append(args)
            else:
                self.fail(f"expected ':' or '(' after {key}")

    def library(self):
        self.take("word", "library")
        top = Group("library", self.arguments(), self.current[2])
        self.take("punct", "{")
        self.statements(top)
        self.take("punct", "}")
        if self.current[0] != "end":
            self.fail("text after the library group")
        return top


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Arc:
    def __init__(self, group, path):
        self.related = group.value("related_pin", "-")
        self.type = group.value("timing_type", "combinational")
        self.sense = group.value("timing_sense", "")
        self.early = "sdf_cond" in group.attributes
        self.largest = {}
        for table in group.groups:
            if table.kind not in TABLES:
                continue
            if table.kind in self.largest:
                raise LibertyError(f"{path}:{table.line}: second {table.kind} in one arc")
            numbers = []
            for row in table.value("values", []):
                try:
                    numbers += [float(number) for number in row.split(",")]
                except ValueError:
                    raise LibertyError(f"{path}:{table.line}: unreadable {table.kind} values")
            if not numbers:
                raise LibertyError(f"{path}:{table.line}: {table.kind} without values")
            self.largest[table.kind] = max(numbers)

    # The models repeat each output arc with an sdf_cond for its early times,
    # so the condition is part of the arc's name
    @property
    def key(self):
        return (self.related, self.type, self.sense, self.early)


def arc_label(key):
    related, timing_type, sense, early = key[:4]
    words = [related, timing_type] + ([sense] if sense else []) + (["early"] if early else [])
    if len(key) > 4 and key[4] > 1:
        words.append(f"#{key[4]}")
    return " ".join(words)


class Pin:
    def __init__(self, group, bus, path):
        self.name = group.name
        self.bus = bus
        self.direction = group.value("direction")
        if self.direction is None:
            raise LibertyError(f"{path}:{group.line}: pin {self.name} without a direction")
        self.clock = group.value("clock", "false")
        self.figures = {}
        for key in PIN_FIGURES:
            if key in group.attributes:
                try:
                    self.figures[key] = float(group.value(key))
                except ValueError:
                    raise LibertyError(f"{path}:{group.line}: pin {self.name}: unreadable {key}")

        # Repeated arcs are numbered in the file's order
        self.arcs = {}
        seen = Counter()
        for timing in group.children("timing"):
            arc = Arc(timing, path)
            seen[arc.key] += 1
            self.arcs[arc.key + (seen[arc.key],)] = arc


class Library:
    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            raise LibertyError(f"{path}: no such file")
        top = Reader(path).library()
        self.name = top.name
        self.header = {key: "; ".join(value if isinstance(value, str) else " ".join(value)
                                      for value in top.attributes.get(key, []))
                       for key in LIBRARY_KEYS}

        cells = top.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells, one expected")
        cell = cells[0]
        self.cell = cell.name

        # Bus types, in the library or the cell
        types = {}
        for group in top.children("type") + cell.children("type"):
            types[group.name] = tuple(group.value(key) for key in ("bit_width", "bit_from", "bit_to"))

        self.pins = {}
        self.buses = {}
        self.power = {group.name: group.value("pg_type") for group in cell.children("pg_pin")}
        for group in cell.groups:
            if group.kind == "pin":
                self.add_pin(group, None)
            elif group.kind == "bus":
                bus_type = group.value("bus_type")
                if bus_type not in types:
                    raise LibertyError(f"{path}:{group.line}: bus {group.name} of unknown type {bus_type}")
                members = group.children("pin")
                self.buses[group.name] = {
                    "direction": group.value("direction"),
                    "range": types[bus_type],
                    "bits": len(members),
                }
                for member in members:
                    if not member.name.startswith(group.name + "["):
                        raise LibertyError(f"{path}:{member.line}: pin {member.name} in bus {group.name}")
                    self.add_pin(member, group.name)
        if not self.pins:
            raise LibertyError(f"{path}: cell {self.cell} without pins")

    def add_pin(self, group, bus):
        if group.name in self.pins:
            raise LibertyError(f"{self.path}:{group.line}: pin {group.name} twice")
        self.pins[group.name] = Pin(group, bus, self.path)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def pin_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


def compare_interface(old, new):
    failures = []
    if old.name != new.name:
        failures.append(f"library {old.name} -> {new.name}")
    if old.cell != new.cell:
        failures.append(f"cell {old.cell} -> {new.cell}")
    for key in LIBRARY_KEYS:
        if old.header[key] != new.header[key]:
            failures.append(f"library {key} {old.header[key]} -> {new.header[key]}")

    for name in sorted(set(old.power) | set(new.power)):
        if name not in new.power:
            failures.append(f"power pin {name}: missing")
        elif name not in old.power:
            failures.append(f"power pin {name}: added")
        elif old.power[name] != new.power[name]:
            failures.append(f"power pin {name}: pg_type {old.power[name]} -> {new.power[name]}")

    for name in sorted(set(old.buses) | set(new.buses)):
        before, after = old.buses.get(name), new.buses.get(name)
        if after is None:
            failures.append(f"bus {name}: missing")
            continue
        if before is None:
            failures.append(f"bus {name}: added")
            continue
        if before["direction"] != after["direction"]:
            failures.append(f"bus {name}: direction {before['direction']} -> {after['direction']}")
        if before["range"] != after["range"]:
            failures.append(f"bus {name}: width {before['range'][0]} [{before['range'][1]}:{before['range'][2]}]"
                            f" -> {after['range'][0]} [{after['range'][1]}:{after['range'][2]}]")
        if before["bits"] != after["bits"]:
            failures.append(f"bus {name}: {before['bits']} -> {after['bits']} bit pins")

    for name in sorted(set(old.pins) | set(new.pins), key=pin_order):
        before, after = old.pins.get(name), new.pins.get(name)
        if after is None:
            failures.append(f"pin {name}: missing")
            continue
        if before is None:
            failures.append(f"pin {name}: added")
            continue
        if before.direction != after.direction:
            failures.append(f"pin {name}: direction {before.direction} -> {after.direction}")
        if before.clock != after.clock:
            failures.append(f"pin {name}: clock {before.clock} -> {after.clock}")
        if before.bus != after.bus:
            failures.append(f"pin {name}: bus {before.bus or 'none'} -> {after.bus or 'none'}")
        for key in sorted(set(before.arcs) | set(after.arcs)):
            if key not in after.arcs:
                failures.append(f"pin {name}: arc {arc_label(key)} missing")
            elif key not in before.arcs:
                failures.append(f"pin {name}: arc {arc_label(key)} added")
            elif set(before.arcs[key].largest) != set(after.arcs[key].largest):
                failures.append(f"pin {name}: arc {arc_label(key)} tables "
                                f"{','.join(sorted(before.arcs[key].largest))} -> "
                                f"{','.join(sorted(after.arcs[key].largest))}")
    return failures


def pin_group(pin, key, table):
    related, timing_type, sense, early = key[:4]
    if timing_type.startswith("setup") or timing_type.startswith("non_seq_setup"):
        label = "input setup"
    elif timing_type.startswith("hold") or timing_type.startswith("non_seq_hold"):
        label = "input hold"
    elif timing_type.startswith("recovery"):
        label = "recovery"
    elif timing_type.startswith("removal"):
        label = "removal"
    elif timing_type in ("rising_edge", "falling_edge"):
        label = "output transition" if table.endswith("transition") else "clock to output"
    elif timing_type.endswith("clock_tree_path"):
        label = timing_type.replace("_", " ").replace(" path", "")
    elif timing_type == "minimum_period":
        label = "minimum period"
    elif timing_type == "min_pulse_width":
        label = "minimum pulse width"
    elif timing_type.startswith("combinational"):
        label = "input to output"
    else:
        label = timing_type
    if early:
        label += ", early"
    return label, pin if related == "-" else related


def compare_timing(old, new):
    rows = []
    for name, before in old.pins.items():
        after = new.pins.get(name)
        if after is None:
            continue
        for key, arc in before.arcs.items():
            if key not in after.arcs:
                continue
            for table, value in arc.largest.items():
                if table in after.arcs[key].largest:
                    rows.append((name, key, table, value, after.arcs[key].largest[table]))
    return rows


def compare_figures(old, new):
    rows = []
    for name, before in old.pins.items():
        after = new.pins.get(name)
        if after is None:
            continue
        for key in PIN_FIGURES:
            if key in before.figures and key in after.figures and before.figures[key] != after.figures[key]:
                rows.append((name, key, before.figures[key], after.figures[key]))
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def change_order(row):
    name, key, table, before, after = row
    return (-abs(after - before), pin_order(name), key, TABLES.index(table))


def report_corner(corner, old_path, new_path, full, brief):
    def both(text=""):
        full.append(text)
        brief.append(text)

    both(f"corner {corner}")
    both(f"  reference  {old_path}")
    both(f"  new        {new_path}")
    try:
        old = Library(old_path)
        new = Library(new_path)
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        message = str(error)
        both(f"  FAIL {message}")
        both()
        return [f"{corner}: {message}"]

    arcs = sum(len(pin.arcs) for pin in old.pins.values())
    both(f"  library    {old.name}, {len(old.pins)} pins, {len(old.buses)} buses, {arcs} arcs")
    failures = compare_interface(old, new)
    for failure in failures:
        both(f"  FAIL {failure}")
    if not failures:
        both("  pins and arcs equal")

    # Pin figures
    figures = sorted(compare_figures(old, new), key=lambda row: (-abs(row[3] - row[2]), pin_order(row[0])))
    both(f"  pin capacitance and limits: {len(figures)} differ")
    if figures:
        full.append(f"    {'pin':<18} {'figure':<18} {'reference':>10} {'new':>10} {'change':>10}")
        for name, key, before, after in figures:
            full.append(f"    {name:<18} {key:<18} {before:>10.6f} {after:>10.6f} {after - before:>+10.6f}")
        name, key, before, after = figures[0]
        unit = "ns" if key == "max_transition" else "pF"
        both(f"    largest change {after - before:+.6f} {unit}, {name} {key}")

    # Timing tables
    rows = compare_timing(old, new)
    changed = sorted((row for row in rows if row[3] != row[4]), key=change_order)
    both(f"  timing tables: {len(changed)} of {len(rows)} differ in their largest value (ns)")

    groups = {}
    for row in rows:
        groups.setdefault(pin_group(row[0], row[1], row[2]), []).append(row)
    heading = (f"    {'group':<28} {'clock':<9} {'tables':>6} {'differ':>6} {'reference':>9} "
               f"{'new':>9} {'largest change':>14}  pin")
    both(heading)
    for (label, related), members in sorted(groups.items()):
        differing = [row for row in members if row[3] != row[4]]
        reference = max(row[3] for row in members)
        latest = max(row[4] for row in members)
        if differing:
            worst = min(differing, key=change_order)
            change = f"{worst[4] - worst[3]:>+14.5f}  {worst[0]} {worst[2]}"
        else:
            change = f"{0:>+14.5f}"
        both(f"    {label:<28} {related:<9} {len(members):>6} {len(differing):>6} {reference:>9.5f} "
             f"{latest:>9.5f} {change}")
    if changed:
        name, key, table, before, after = changed[0]
        both(f"    largest change {after - before:+.5f} ns, {name}, arc {arc_label(key)}, {table}")
        full.append("")
        full.append(f"    {'pin':<18} {'arc':<34} {'table':<16} {'reference':>9} {'new':>9} {'change':>9}")
        for name, key, table, before, after in changed:
            full.append(f"    {name:<18} {arc_label(key):<34} {table:<16} {before:>9.5f} {after:>9.5f} "
                        f"{after - before:>+9.5f}")
    both()
    return [f"{corner}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--corner", action="append")
    parser.add_argument("--report")
    options = parser.parse_args()

    if os.path.isdir(options.reference) or os.path.isdir(options.new):
        pairs = [(corner, os.path.join(options.reference, f"odc_{corner}.lib"),
                  os.path.join(options.new, f"odc_{corner}.lib")) for corner in options.corner or CORNERS]
    elif options.corner:
        sys.exit("--corner needs two views folders")
    else:
        corner = re.sub(r"^odc_|\.lib$", "", os.path.basename(options.reference))
        pairs = [(corner, options.reference, options.new)]

    full, brief, failures = [], [], []
    for corner, old_path, new_path in pairs:
        failures += report_corner(corner, old_path, new_path, full, brief)

    if failures:
        more = f" and {len(failures) - 1} more" if len(failures) > 1 else ""
        verdict = f"LIB DIFF FAIL: {failures[0]}{more}"
    else:
        verdict = "LIB DIFF PASS"
    full.append(verdict)
    brief.append(verdict)

    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(full) + "\n")
        print("\n".join(brief))
    else:
        print("\n".join(full))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
