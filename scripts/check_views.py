#!/usr/bin/env python3
# ============================================================================
# check_views.py : read-back of the odc hand-off views
# ============================================================================
"""Usage: check_views.py --views DIR --def ROUTED_DEF --stitch SCAN_REPORT
                      --report FILE --work DIR [--corners C ...] [--jobs N]

Reads every hand-off view in a session of its own, as an integrator would,
and writes one line per item to the report, ending in CHECK VIEWS PASS or a
list of the items that failed. Exits 1 on any failure, including a session
that crashed, timed out, warned or left a finding unparsed.
"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "odc"

# Largest difference allowed between a model arc and the routed block's own
# figure. The model is read at the exact slew of the block's run (zero, an
# index point of every table), but its output arcs are interpolated between
# load points that lie up to 0.1 pF apart, its values carry five decimals,
# and one arc stands for the worst of several paths, which the block's run
# takes as well. Those add up to a few picoseconds, so 0.02 ns leaves margin
# for them and still catches an error of 0.05 ns.
TOLERANCE_NS = 0.02

SESSION_SECONDS = 1800
LENGTH_TOLERANCE_UM = 0.0005
AREA_TOLERANCE_UM2 = 1.0

WARNING = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b")


# ============================================================================
# Inputs from the repository and the kit
# ============================================================================
def read_settings(paths):
    """Flow settings, a later file overriding an earlier one as in the flow"""
    settings = {"memories": []}
    for path in paths:
        text = Path(path).read_text()
        for name, value in re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", text, re.M):
            settings[name] = value
        block = re.search(r"^set memories \{([^}]*)\}", text, re.M)
        if block:
            settings["memories"] = block.group(1).split()
    return settings


def read_die(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", line)
            if found:
                points = [tuple(int(value) for value in pair)
                          for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", found.group(1))]
                if units is None or len(points) != 2:
                    raise ValueError(f"{def_file}: die is not a rectangle in known units")
                (x0, y0), (x1, y1) = points
                return (x0 / units, y0 / units, x1 / units, y1 / units)
    raise ValueError(f"{def_file}: no DIEAREA")


def read_ports(netlist):
    """Ports of the top module: name -> (direction, msb, lsb), msb None for a bit."""
    ports = {}
    with open(netlist) as stream:
        inside = False
        for line in stream:
            if re.match(rf"\s*module {TOP}\b", line):
                inside = True
                continue
            if not inside:
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\]$.]+)\s*;", line)
            if found:
                direction, msb, lsb, name = found.groups()
                ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            elif re.match(r"\s*(wire|assign|endmodule|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    if not ports:
        raise ValueError(f"{netlist}: no ports of module {TOP}")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_pin_edges(document):
    """Edge of every port bit from the pin table of the integration notes."""
    lines = Path(document).read_text().splitlines()
    start = next(index for index, line in enumerate(lines) if re.match(r"^1 Pins\s*$", line))
    rulers = [index for index in range(start, len(lines)) if re.match(r"^=+( +=+)+\s*$", lines[index])]
    if len(rulers) < 3:
        raise ValueError(f"{document}: no pin table under section 1")
    spans = [match.span() for match in re.finditer(r"=+", lines[rulers[0]])]
    edges = {}
    edge = None
    for line in lines[rulers[1] + 1:rulers[2]]:
        first = line[spans[0][0]:spans[0][1]].strip()
        ports = line[spans[2][0]:].strip()
        if first:
            edge = first
        if edge not in ("north", "south", "east", "west"):
            raise ValueError(f"{document}: pin table row without an edge: {line!r}")
        listed = re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", ports)
        if not listed:
            raise ValueError(f"{document}: pin table row without ports: {line!r}")
        for name, msb, lsb in listed:
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    edges[f"{name}[{index}]"] = edge
            else:
                edges[name] = edge
    return edges


def read_layer_number(map_file, layer):
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == layer and "NET" in words[1].split(","):
            return int(words[2])
    raise ValueError(f"{map_file}: no layer {layer}")


def sdc_commands(path):
    """Commands of an SDC file, with continued lines joined and comments dropped."""
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text:
            commands.append(text)
    if pending:
        raise ValueError(f"{path}: ends inside a continued line")
    return commands


# ============================================================================
# Sessions
# ============================================================================
class Session:
    def __init__(self, name, command, environment=None):
        self.name = name
        self.command = command
        self.environment = environment or {}
        self.findings = []
        self.warnings = []
        self.problem = None

    def run(self, work):
        log = work / f"{self.name}.log"
        environment = dict(os.environ, **self.environment)
        try:
            result = subprocess.run(self.command, env=environment, cwd=work, capture_output=True,
                                    text=True, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            self.problem = f"timed out after {SESSION_SECONDS} s"
            return self
        except OSError as error:
            self.problem = f"did not start: {error}"
            return self
        text = result.stdout + result.stderr
        log.write_text(text)
        for line in text.splitlines():
            if line.startswith("VIEW "):
                self.findings.append(line.split()[1:])
            elif WARNING.search(line):
                self.warnings.append(line.strip())
        if result.returncode != 0:
            self.problem = f"exit code {result.returncode}" + (f": {self.warnings[0]}" if self.warnings else "")
        elif not self.findings or self.findings[-1] != ["done"]:
            self.problem = "ended early" + (f": {self.warnings[-1]}" if self.warnings else "")
        elif self.warnings:
            self.problem = f"{len(self.warnings)} warnings, first: {self.warnings[0]}"
        return self

    def found(self, kind):
        return [words[1:] for words in self.findings if words[0] == kind]

    def failure(self):
        if self.problem:
            return f"session {self.name} {self.problem} (see {self.name}.log)"
        return None


def sta_session(name, item, threads, **environment):
    command = ["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit",
               str(ROOT / "scripts" / "read_views.tcl")]
    return Session(name, command, dict(environment, ITEM=item, TOP=environment.get("TOP", TOP)))


# ============================================================================
# Report
# ============================================================================
class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<30} {detail}")
        if not passed:
            self.failures.append(f"{name}: {detail}")

    def blocked(self, name, *sessions):
        for session in sessions:
            reason = session.failure()
            if reason:
                self.item(name, False, f"cannot run, {reason}")
                return True
        return False


# ============================================================================
# Abstract
# ============================================================================
def union_covers(rectangles, box):
    """True if the rectangles together cover the box."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {min(max(r[0], x0), x1) for r in rectangles} | {min(max(r[2], x0), x1) for r in rectangles})
    ys = sorted({y0, y1} | {min(max(r[1], y0), y1) for r in rectangles} | {min(max(r[3], y0), y1) for r in rectangles})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x = (left + right) / 2
            middle_y = (bottom + top) / 2
            if not any(r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for r in rectangles):
                return False
    return True


def pin_edge(shape, die):
    x0, y0, x1, y1 = shape
    touching = []
    if abs(x0 - die[0]) < LENGTH_TOLERANCE_UM:
        touching.append("west")
    if abs(x1 - die[2]) < LENGTH_TOLERANCE_UM:
        touching.append("east")
    if abs(y0 - die[1]) < LENGTH_TOLERANCE_UM:
        touching.append("south")
    if abs(y1 - die[3]) < LENGTH_TOLERANCE_UM:
        touching.append("north")
    return touching[0] if len(touching) == 1 else "+".join(touching) or "inside"


def check_abstract(report, session, die, bits, edges, settings):
    if report.blocked("lef.read", session):
        for name in ("lef.size", "lef.pins", "lef.edges", "lef.layers", "lef.obstructions",
                     "lef.supplies", "lef.topmetal2"):
            report.item(name, False, "cannot run, the abstract was not read")
        return
    report.item("lef.read", True, "read with the kit's technology LEF, no warning")

    macros = session.found("macro")
    width = die[2] - die[0]
    height = die[3] - die[1]
    if len(macros) != 1:
        report.item("lef.size", False, f"{len(macros)} macros named {TOP}")
    else:
        name, kind, macro_width, macro_height = macros[0]
        same = (abs(float(macro_width) - width) < LENGTH_TOLERANCE_UM and
                abs(float(macro_height) - height) < LENGTH_TOLERANCE_UM and kind == "BLOCK")
        report.item("lef.size", same, f"{kind} {float(macro_width):.3f} x {float(macro_height):.3f} um, "
                    f"routed die {width:.3f} x {height:.3f} um")

    pins = {words[0]: words[1:] for words in session.found("pin")}
    shapes = {}
    for words in session.found("shape"):
        shapes.setdefault(words[0], []).append((words[1], tuple(float(value) for value in words[2:6])))
    supplies = {name for name, (kind, *_) in pins.items() if kind in ("POWER", "GROUND")}

    faults = []
    for name in sorted(bits):
        if name not in pins:
            faults.append(f"{name} missing")
        elif pins[name][2] != "1" or len(shapes.get(name, [])) != 1:
            faults.append(f"{name} with {pins[name][2]} pins and {len(shapes.get(name, []))} shapes")
        elif pins[name][1].lower() != bits[name]:
            faults.append(f"{name} {pins[name][1].lower()} for {bits[name]}")
    for name in sorted(set(pins) - set(bits) - supplies):
        faults.append(f"{name} not a port")
    report.item("lef.pins", not faults, "; ".join(faults[:6]) if faults else
                f"{len(bits)} signal ports, each one pin of one shape with its direction")

    layer_of = {"west": settings["pin_layer_hor"], "east": settings["pin_layer_hor"],
                "north": settings["pin_layer_ver"], "south": settings["pin_layer_ver"]}
    edge_faults = []
    layer_faults = []
    counts = {}
    for name in sorted(bits):
        if name not in edges:
            edge_faults.append(f"{name} not in the pin table")
            continue
        for layer, shape in shapes.get(name, []):
            edge = pin_edge(shape, die)
            counts[edges[name]] = counts.get(edges[name], 0) + 1
            if edge != edges[name]:
                edge_faults.append(f"{name} on {edge}, table says {edges[name]}")
            if layer != layer_of[edges[name]]:
                layer_faults.append(f"{name} on {layer}, {edges[name]} edge takes {layer_of[edges[name]]}")
    for name in sorted(set(edges) - set(bits)):
        edge_faults.append(f"{name} in the pin table but not a port")
    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("west", "east", "south", "north"))
    report.item("lef.edges", not edge_faults, "; ".join(edge_faults[:6]) if edge_faults else
                f"every pin on its edge of the pin table ({summary})")
    report.item("lef.layers", not layer_faults, "; ".join(layer_faults[:6]) if layer_faults else
                f"west and east on {layer_of['west']}, north and south on {layer_of['north']}")

    top_signal = int(re.search(r"(\d+)$", settings["signal_layer_max"]).group(1))
    blocked_layers = [f"Metal{index}" for index in range(1, top_signal + 1)]
    allowed = set(blocked_layers) | {f"Via{index}" for index in range(1, top_signal)}
    obstructions = {}
    for words in session.found("obstruction"):
        obstructions.setdefault(words[0], []).append(tuple(float(value) for value in words[1:5]))
    faults = [f"{layer} open" for layer in blocked_layers if not union_covers(obstructions.get(layer, []), die)]
    faults += [f"obstruction on {layer}" for layer in sorted(set(obstructions) - allowed)]
    report.item("lef.obstructions", not faults, "; ".join(faults) if faults else
                f"{blocked_layers[0]} to {blocked_layers[-1]} closed over the whole die, nothing above")

    strap_layer = settings["strap_layer"]
    faults = []
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name][0] != kind:
            faults.append(f"no {kind.lower()} pin {name}")
            continue
        layers = {layer for layer, _ in shapes.get(name, [])}
        if layers != {strap_layer}:
            faults.append(f"{name} on {', '.join(sorted(layers)) or 'no layer'}")
    straps = sum(len(shapes.get(name, [])) for name in ("VDD", "VSS"))
    report.item("lef.supplies", not faults, "; ".join(faults) if faults else
                f"VDD and VSS on {strap_layer} only, {straps} shapes")

    used = [f"pin {name}" for name, entries in shapes.items() for layer, _ in entries if "TopMetal2" in layer]
    used += [f"obstruction on {layer}" for layer in obstructions if "TopMetal2" in layer]
    report.item("lef.topmetal2", not used, "; ".join(used[:6]) if used else "no shape and no via on TopMetal2")


# ============================================================================
# GDS
# ============================================================================
def check_gds(report, session, die, memories, top_metal2):
    if report.blocked("gds", session):
        return
    faults = []
    tops = session.found("top")
    if len(tops) != 1 or tops[0][0] != TOP:
        faults.append("top cells " + ", ".join(words[0] for words in tops))
    elif any(abs(float(value) - edge) > LENGTH_TOLERANCE_UM for value, edge in zip(tops[0][1:5], die)):
        faults.append("outline " + " ".join(tops[0][1:5]))
    cells = {words[0]: words[1] for words in session.found("cell")}
    for memory in memories:
        if cells.get(memory) != "drawn":
            faults.append(f"{memory} {'empty' if memory in cells else 'missing'}")
    layers = [words for words in session.found("layer") if int(words[0]) == top_metal2 and words[2] == "1"]
    if layers:
        faults.append(f"shapes on TopMetal2 ({top_metal2}/{layers[0][1]})")
    report.item("gds", not faults, "; ".join(faults) if faults else
                f"one top cell {TOP} on the die, {len(memories)} memory layouts merged, nothing on TopMetal2")


# ============================================================================
# Timing models
# ============================================================================
def check_model(report, corner, session, wrapper, die, ports, bits):
    name = f"liberty.{corner}"
    if report.blocked(f"{name}.read", session):
        for suffix in ("ports", "area"):
            report.item(f"{name}.{suffix}", False, "cannot run, the model was not read")
    else:
        libraries = session.found("library")
        cells = session.found("cell")
        passed = len(libraries) == 1 and len(cells) == 1 and cells[0][0] == TOP
        report.item(f"{name}.read", passed, f"library {' '.join(words[0] for words in libraries)}, "
                    f"cells {' '.join(words[0] for words in cells) or 'none'}")

        pins = {words[0]: words[1] for words in session.found("pin")}
        faults = []
        for bit, direction in sorted(bits.items()):
            if bit not in pins:
                faults.append(f"{bit} missing")
            elif pins[bit] != direction:
                faults.append(f"{bit} {pins[bit]} for {direction}")
        for port, (direction, msb, lsb) in sorted(ports.items()):
            if msb is None:
                continue
            width = abs(msb - lsb) + 1
            members = [pin for pin in pins if pin.startswith(port + "[")]
            if port not in pins or len(members) != width:
                faults.append(f"bus {port} of {len(members)} bits for {width}")
        extra = set(pins) - set(bits) - {port for port, entry in ports.items() if entry[1] is not None}
        faults += [f"{pin} not a port" for pin in sorted(extra)]
        buses = sum(1 for entry in ports.values() if entry[1] is not None)
        report.item(f"{name}.ports", not faults, "; ".join(faults[:6]) if faults else
                    f"{len(bits)} port bits and {buses} buses as in the netlist")

        areas = session.found("area")
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        if len(areas) != 1:
            report.item(f"{name}.area", False, "no area")
        else:
            area = float(areas[0][0])
            report.item(f"{name}.area", abs(area - die_area) <= AREA_TOLERANCE_UM2,
                        f"{area:.1f} um2, die {die_area:.1f} um2")

    if report.blocked(f"{name}.link", wrapper):
        return
    unbound = wrapper.found("unbound")
    instances = wrapper.found("instances")
    passed = not unbound and instances == [["1"]]
    report.item(f"{name}.link", passed, "a wrapper of one odc links against the model alone" if passed else
                f"{len(unbound)} unbound of {instances[0][0] if instances else '?'} instances")


def check_netlist(report, session):
    if report.blocked("netlist.link", session):
        return
    unbound = session.found("unbound")
    count = session.found("instances")[0][0]
    report.item("netlist.link", not unbound, f"{count} instances bound to the kit's cells and memories"
                if not unbound else f"{len(unbound)} unbound, such as {' '.join(unbound[0])}")


# ============================================================================
# Parasitics
# ============================================================================
def check_spef(report, corner, session):
    name = f"spef.{corner}"
    if report.blocked(name, session):
        return
    counts = {words[0]: int(words[1]) for words in session.found("count")}
    unannotated = session.found("unannotated")
    unknown = session.found("unknown")
    loaded = [words[0] for words in unannotated if words[1] != "0"]
    dangling = [words[0] for words in unannotated if words[1] == "0"]
    faults = []
    if "unannotated" not in counts or "partially_unannotated" not in counts:
        faults.append("annotation report not found")
    if counts.get("unannotated", 0) != len(unannotated) or unknown:
        faults.append("annotation report not parsed")
    if loaded:
        faults.append(f"{len(loaded)} loaded nets unannotated, such as {loaded[0]}")
    if counts.get("partially_unannotated", 0):
        faults.append(f"{counts['partially_unannotated']} nets partly annotated")
    detail = "every net with a load annotated, no unknown name"
    if dangling:
        detail += f"; {len(dangling)} drivers without load or wire left out, such as {dangling[0]}"
    report.item(name, not faults, "; ".join(faults) if faults else detail)


# ============================================================================
# Port timing against the model
# ============================================================================
def figures(session):
    found = {}
    for words in session.found("figure"):
        kind, port, clock, side, edge, value = words[:6]
        found[(port, clock, side, edge)] = float(value)
    return found


def check_timing(report, corner, block, model, table_file):
    name = f"timing.{corner}"
    if report.blocked(name, block, model):
        return
    own = figures(block)
    modelled = figures(model)
    rows = []
    faults = []
    worst = (0.0, None)
    for key in sorted(set(own) | set(modelled)):
        port, clock, side, edge = key
        label = f"{port} {side} {edge} {clock}"
        if key not in modelled:
            faults.append(f"{label}: no model arc")
            rows.append(f"{port:<16} {clock:<9} {side:<6} {edge:<5} {own[key]:9.4f} {'-':>9} {'-':>8}")
            continue
        if key not in own:
            faults.append(f"{label}: no path in the block")
            rows.append(f"{port:<16} {clock:<9} {side:<6} {edge:<5} {'-':>9} {modelled[key]:9.4f} {'-':>8}")
            continue
        difference = modelled[key] - own[key]
        rows.append(f"{port:<16} {clock:<9} {side:<6} {edge:<5} {own[key]:9.4f} {modelled[key]:9.4f} "
                    f"{difference:8.4f}")
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > TOLERANCE_NS:
            faults.append(f"{label}: model {modelled[key]:.4f}, block {own[key]:.4f} ns")
    header = f"{'port':<16} {'clock':<9} {'figure':<6} {'edge':<5} {'block ns':>9} {'model ns':>9} {'diff ns':>8}"
    Path(table_file).write_text("\n".join([header] + rows) + "\n")
    if not own:
        faults.append("no figure from the block")
    detail = (f"{len(rows)} figures, largest difference {worst[0]:+.4f} ns ({worst[1]}), "
              f"tolerance {TOLERANCE_NS} ns")
    report.item(name, not faults, "; ".join(faults[:4]) + f" ({len(faults)} in all)" if faults else detail)


# ============================================================================
# Constraints
# ============================================================================
# Outside braced names, a written view holds no variable, no file and no
# command that reads one
FORBIDDEN = re.compile(r"^\s*(source|proc|set)\b|\$|\[\s*(file|info|exec|open|glob)\b|\.tcl\b|\.sdc\b|/")


def unbraced(line):
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "{}", line)
        if stripped == line:
            return line
        line = stripped


def check_sdc(report, mode, path, session):
    name = f"sdc.{mode}"
    if report.blocked(name, session):
        return
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if FORBIDDEN.search(unbraced(line)):
            faults.append(f"line {number} reaches outside the view: {line.strip()[:60]}")
    clocks = {words[0]: words[1] for words in session.found("clock")}
    if sorted(clocks) != ["cfg_clk", "core_clk"]:
        faults.append("clocks " + " ".join(sorted(clocks)))
    periods = ", ".join(f"{clock} {float(period):g} ns" for clock, period in sorted(clocks.items()))
    report.item(name, not faults, "; ".join(faults[:3]) if faults else
                f"read against the view netlist with no unmatched object, sources nothing ({periods})")


# ============================================================================
# Scan chains
# ============================================================================
def check_scan(report, description, stitch):
    stitched = {}
    for line in Path(stitch).read_text().splitlines():
        found = re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s+\d+\s+(\S+) / (\S+)\s*$", line)
        if found:
            chain, flops, lockups, first, last = found.groups()
            stitched[int(chain)] = (int(flops), int(lockups), first.replace("\\", ""), last.replace("\\", ""))
    traced = {}
    for line in Path(description).read_text().splitlines():
        if line.startswith("#") or not line.strip() or line.startswith("chain"):
            continue
        words = line.split()
        if len(words) != 8 or not words[0].isdigit() or words[3] not in ("yes", "no"):
            report.item("scan", False, f"unparsed line in {Path(description).name}: {line[:60]}")
            return
        chain, length, lockups, inverted, scan_in, scan_out, first, last = words
        traced[int(chain)] = (int(length), int(lockups), first, last, scan_in, scan_out, inverted)
    faults = []
    if not stitched:
        faults.append("no chain in the stitching report")
    for chain in sorted(set(stitched) | set(traced)):
        if chain not in traced or chain not in stitched:
            faults.append(f"chain {chain} only in {'the stitching report' if chain in stitched else 'the view'}")
            continue
        if traced[chain][:4] != stitched[chain]:
            faults.append(f"chain {chain}: traced {traced[chain][:4]}, stitched {stitched[chain]}")
        if traced[chain][4:6] != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            faults.append(f"chain {chain} runs {traced[chain][4]} to {traced[chain][5]}")
    total = sum(entry[0] for entry in traced.values())
    inverting = sum(1 for entry in traced.values() if entry[6] == "yes")
    report.item("scan", not faults, "; ".join(faults[:4]) if faults else
                f"{len(traced)} chains of {total} flops, lengths, ends and lockups as stitched, "
                f"{inverting} inverting")


# ============================================================================
# Manifest
# ============================================================================
def check_manifest(report, views):
    manifest = views / "manifest.txt"
    if not manifest.is_file():
        report.item("manifest", False, "no manifest.txt")
        return
    listed = {}
    for line in manifest.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not words[1].isdigit():
            report.item("manifest", False, f"unparsed line: {line[:60]}")
            return
        listed[words[0]] = (int(words[1]), words[2])
    present = sorted(path.name for path in views.iterdir() if path.is_file() and path.name != "manifest.txt")
    faults = [f"{name} not listed" for name in present if name not in listed]
    faults += [f"{name} listed but absent" for name in listed if name not in present]
    for name in present:
        if name not in listed:
            continue
        path = views / name
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        if (path.stat().st_size, digest.hexdigest()) != listed[name]:
            faults.append(f"{name} differs from its entry")
    report.item("manifest", not faults, "; ".join(faults[:4]) if faults else
                f"{len(present)} view files, sizes and digests as listed")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--stitch", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--settings", action="append", type=Path,
                        help="flow settings, in the flow's order (default flow/settings.tcl)")
    arguments = parser.parse_args()

    report = Report()
    try:
        run(arguments, report)
    except Exception as error:  # a crash of the check itself is a failure too
        report.item("check", False, f"cannot run: {error!r}")
    return finish(report, arguments.report)


def run(arguments, report):
    views = arguments.views.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    try:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
        sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
        settings = read_settings(arguments.settings or [ROOT / "flow" / "settings.tcl"])
        die = read_die(arguments.def_file)
        netlist = views / f"{TOP}.v"
        ports = read_ports(netlist)
        bits = port_bits(ports)
        edges = read_pin_edges(ROOT / "doc" / "integration.rst")
        top_metal2 = read_layer_number(platform / "sg13g2.map", "TopMetal2")
    except (KeyError, OSError, ValueError, StopIteration) as error:
        report.item("inputs", False, f"cannot run: {error!r}")
        return

    expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.sdc", f"{TOP}_shift.sdc", f"{TOP}_scan_chains.txt"]
    for corner in arguments.corners:
        expected += [f"{TOP}_{corner}.lib", f"{TOP}_{corner}.spef"]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    report.item("files", not missing, f"missing or empty: {', '.join(missing)}" if missing else
                f"{len(expected)} view files present")

    def libraries(corner):
        memory_corner = settings["sram_fast_corner"] if corner == settings["fast_corner"] else corner
        return " ".join([str(platform / "lib" / f"sg13g2_stdcell_{corner}.lib")] +
                        [str(sram / "lib" / f"{memory}_{memory_corner}.lib") for memory in settings["memories"]])

    # Constraints for the port timing runs: the functional view without its
    # drivers and port budgets for the block, and its clocks and loads for
    # the model
    block_sdc = work / "block_func.sdc"
    model_sdc = work / "model_func.sdc"
    try:
        commands = sdc_commands(views / f"{TOP}.sdc")
    except (OSError, ValueError) as error:
        commands = []
        report.item("sdc.parse", False, f"cannot run: {error}")
    dropped = ("set_driving_cell", "set_input_delay", "set_output_delay")
    kept = ("create_clock", "set_propagated_clock", "set_load", "set_input_transition",
            "set_max_delay", "set_false_path", "set_multicycle_path")
    block_sdc.write_text("\n".join(command for command in commands if not command.startswith(dropped)) + "\n")
    model_sdc.write_text("\n".join(command for command in commands if command.startswith(kept) and
                                   not re.search(r"get_(pins|cells|nets)", command)) + "\n")

    wrapper = work / "wrapper.v"
    names = sorted(ports)
    declarations = [f"  {direction}{'' if msb is None else f' [{msb}:{lsb}]'} {name};"
                    for name, (direction, msb, lsb) in sorted(ports.items())]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    wrapper.write_text(f"module {TOP}_wrapper ({', '.join(names)});\n" + "\n".join(declarations) +
                       f"\n  {TOP} u_{TOP} (\n{connections});\nendmodule\n")

    # Sessions, the long ones first
    slow = arguments.corners[0]
    sessions = {}
    for corner in arguments.corners:
        sessions[f"ports_block_{corner}"] = sta_session(
            f"ports_block_{corner}", "ports", 1, LIBRARIES=libraries(corner), NETLIST=str(netlist),
            SPEF=str(views / f"{TOP}_{corner}.spef"), SDC=str(block_sdc))
    for corner in arguments.corners:
        sessions[f"spef_{corner}"] = sta_session(
            f"spef_{corner}", "spef", 1, LIBRARIES=libraries(corner), NETLIST=str(netlist),
            SPEF=str(views / f"{TOP}_{corner}.spef"))
    for corner in arguments.corners:
        model = str(views / f"{TOP}_{corner}.lib")
        sessions[f"ports_model_{corner}"] = sta_session(
            f"ports_model_{corner}", "ports", 1, LIBRARIES=model, NETLIST=str(wrapper),
            TOP=f"{TOP}_wrapper", SDC=str(model_sdc))
        sessions[f"model_{corner}"] = sta_session(f"model_{corner}", "model", 1, MODEL=model)
        sessions[f"wrapper_{corner}"] = sta_session(
            f"wrapper_{corner}", "link", 1, LIBRARIES=model, NETLIST=str(wrapper), TOP=f"{TOP}_wrapper")
    for mode, name in (("func", f"{TOP}.sdc"), ("shift", f"{TOP}_shift.sdc")):
        sessions[f"sdc_{mode}"] = sta_session(f"sdc_{mode}", "sdc", 1, LIBRARIES=libraries(slow),
                                              NETLIST=str(netlist), SDC=str(views / name))
    sessions["netlist"] = sta_session("netlist", "link", 1, LIBRARIES=libraries(slow), NETLIST=str(netlist))
    sessions["abstract"] = Session(
        "abstract", ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
                     str(ROOT / "scripts" / "read_abstract.tcl")],
        {"TECH_LEF": str(platform / "lef" / "sg13g2_tech.lef"), "LEF": str(views / f"{TOP}.lef"), "TOP": TOP})
    sessions["gds"] = Session(
        "gds", ["klayout", "-zz", "-r", str(ROOT / "scripts" / "read_gds.py"),
                "-rd", f"gds_file={views / f'{TOP}.gds'}"])

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        list(pool.map(lambda session: session.run(work), sessions.values()))

    # Items
    guarded(report, "manifest", check_manifest, report, views)
    guarded(report, "lef", check_abstract, report, sessions["abstract"], die, bits, edges, settings)
    guarded(report, "gds", check_gds, report, sessions["gds"], die, settings["memories"], top_metal2)
    guarded(report, "netlist.link", check_netlist, report, sessions["netlist"])
    guarded(report, "scan", check_scan, report, views / f"{TOP}_scan_chains.txt", arguments.stitch)
    guarded(report, "sdc.func", check_sdc, report, "func", views / f"{TOP}.sdc", sessions["sdc_func"])
    guarded(report, "sdc.shift", check_sdc, report, "shift", views / f"{TOP}_shift.sdc", sessions["sdc_shift"])
    for corner in arguments.corners:
        guarded(report, f"liberty.{corner}", check_model, report, corner, sessions[f"model_{corner}"],
                sessions[f"wrapper_{corner}"], die, ports, bits)
        guarded(report, f"spef.{corner}", check_spef, report, corner, sessions[f"spef_{corner}"])
        guarded(report, f"timing.{corner}", check_timing, report, corner, sessions[f"ports_block_{corner}"],
                sessions[f"ports_model_{corner}"], work / f"timing_{corner}.txt")


def guarded(report, name, check, *arguments):
    """Runs one group of items; an input it cannot read fails the group."""
    try:
        check(*arguments)
    except (OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        report.item(name, False, f"cannot run: {error!r}")


def finish(report, path):
    lines = [f"odc hand-off views read back, timing tolerance {TOLERANCE_NS} ns", ""] + report.lines + [
        "",
        "Not compared: the models' clock pin arcs (pulse width, period, clock tree latency) and any",
        "port-to-port arc that no clock launches or captures.",
        ""]
    if report.failures:
        lines += ["CHECK VIEWS FAIL"] + [f"  {failure}" for failure in report.failures]
    else:
        lines += ["CHECK VIEWS PASS"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
