#!/usr/bin/env python3
# ============================================================================
# eco_diff.py : register cones changed between two synthesized netlists
# ============================================================================
"""Usage: eco_diff.py --liberty LIB [--liberty LIB ...] START_NETLIST NEW_NETLIST OUT_DIR

Compares the fan-in cone of every register, latch, clock gate and memory
input and of every output port, up to registers, ports, memories and
constants, between the synthesized netlist that the routed database was
built from and the new one. Registers match by name without synthesis's
$_DFF_* suffix. Writes OUT_DIR/changes.json and OUT_DIR/changes.txt: the
registers removed and added, and the new cone of each changed register pin
as a gate list of the new netlist, its leaves named by register, port,
memory pin or constant. Buffers are passed through. OUT_DIR/changes.eco
holds the same edits, one per line, for the layout tool.

Cones of equal structure are equal, and random patterns tell changed cones
apart. A restructured cone that the patterns cannot tell apart is kept as it
is in the database and counted. The final netlist's equivalence proof against
the new RTL then decides every cone, so a change that the patterns miss fails
that proof instead of passing unseen.

Exits 1 on anything an ECO of register pins cannot carry: added registers,
latches, clock gates or memories; a changed clock pin, memory input, output
port, latch or clock gate input; a register that changes its cell kind; a
changed cone that reaches a latch, a clock gate or an undriven net.
"""

import argparse
import hashlib
import json
import random
import re
import sys
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
REGISTER_SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_$")


class Refused(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
def read_liberty(paths):
    """Cell name -> {"kind", "pins": {bit: direction}, "functions", "buses"}."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        types = {}
        cell = pin = None
        for match in token.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                depth = len(stack)
                if group == "type":
                    types[argument] = {}
                elif group == "cell" and depth == 2:
                    cell = {"kind": "logic", "pins": {}, "functions": {}, "buses": {}}
                    cells[argument] = cell
                elif cell is not None and depth == 3 and group in ("pin", "bus"):
                    pin = {"name": argument, "group": group, "direction": None}
                elif cell is not None and depth == 3 and group in ("ff", "latch", "memory"):
                    cell["kind"] = {"ff": "flop", "latch": "latch", "memory": "macro"}[group]
                continue
            if match.group(0) == "}":
                if not stack:
                    raise Refused(f"{path}: unbalanced braces")
                group, argument = stack.pop()
                depth = len(stack) + 1
                if cell is not None and depth == 3 and group in ("pin", "bus") and pin is not None:
                    add_liberty_pin(cell, pin, types, path)
                    pin = None
                elif group == "cell" and depth == 2:
                    cell = None
                continue
            value = value.strip().strip('"')
            owner = stack[-1] if stack else None
            if owner and owner[0] == "type":
                types[owner[1]][attribute] = value
            elif cell is not None and len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif pin is not None and len(stack) == 3:
                pin[attribute] = value
    for name, cell in cells.items():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["kind"] == "logic":
            constants = {cell["functions"].get(pin) for pin in outputs}
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            if any(cell["functions"].get(pin) is None for pin in outputs):
                cell["kind"] = "macro"
            elif len(outputs) == 1 and constants <= {"0", "1"}:
                cell["kind"] = "tie"
                cell["value"] = int(cell["functions"][outputs[0]])
            elif len(outputs) == 1 and len(inputs) == 1 and cell["functions"][outputs[0]] == inputs[0]:
                cell["kind"] = "buffer"
        signature = sorted((pin, cell["pins"][pin], cell["functions"].get(pin, "")) for pin in cell["pins"])
        cell["signature"] = (cell["kind"], tuple(signature))
    return cells


def add_liberty_pin(cell, pin, types, path):
    direction = pin.get("direction")
    if direction not in ("input", "output", "inout", "internal"):
        raise Refused(f"{path}: pin {pin['name']} has no direction")
    if direction == "internal":
        return
    if pin["group"] == "bus":
        bus_type = types.get(pin.get("bus_type"))
        if not bus_type:
            raise Refused(f"{path}: bus {pin['name']} has no known bus_type")
        first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        step = -1 if first > last else 1
        bits = [f"{pin['name']}[{index}]" for index in range(first, last + step, step)]
        cell["buses"][pin["name"]] = bits
        for bit in bits:
            cell["pins"][bit] = direction
    else:
        cell["pins"][pin["name"]] = direction
        if "function" in pin:
            cell["functions"][pin["name"]] = pin["function"]


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:#=])")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Refused(f"netlist: cannot read '{text[position:position + 40].strip()}'")
            return result
        result.append(match.group(1))
        position = match.end()


def constant_bits(literal):
    width, value = literal.split("'")
    base, digits = value[0], value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise Refused(f"netlist: constant {literal} is not 0 or 1")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.cone_ids = {}
        self.read(Path(path).read_text())
        self.connect()

    def read(self, text):
        tokens = tokens_of(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise Refused(f"{self.path}: {len(modules)} modules, expected one flat module")
        position = tokens.index(";", modules[0]) + 1
        statements = []
        current = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            current.append(token)
            if token == ";":
                statements.append(current[:-1])
                current = []
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                self.assign(statement)
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        bits = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            self.ranges[name] = bits
            if kind == "inout":
                raise Refused(f"{self.path}: inout port {name}")
            if kind in ("input", "output"):
                names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
                (self.inputs if kind == "input" else self.outputs).extend(names)

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise Refused(f"{self.path}: unread concatenation {' '.join(tokens)}")
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token in "{[":
                    depth += 1
                elif token in "}]":
                    depth -= 1
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression(part)
        if "'" in tokens[0]:
            if len(tokens) != 1:
                raise Refused(f"{self.path}: unread constant {' '.join(tokens)}")
            return constant_bits(tokens[0])
        name = tokens[0]
        if len(tokens) == 1:
            bits = self.ranges.get(name)
            return [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise Refused(f"{self.path}: unread connection {' '.join(tokens)}")

    def assign(self, statement):
        equals = statement.index("=")
        left = self.expression(statement[1:equals])
        right = self.expression(statement[equals + 1:])
        if len(left) != len(right):
            raise Refused(f"{self.path}: assign of unequal widths {' '.join(statement)}")
        for target, source in zip(left, right):
            name = f"assign:{target}"
            self.instances[name] = {"cell": "assign", "pins": {"A": source, "X": target}}

    def instance(self, statement):
        cell_name = statement[0]
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise Refused(f"{self.path}: unread statement {' '.join(statement[:8])}")
        name = statement[1]
        cell = self.library.get(cell_name)
        if cell is None:
            raise Refused(f"{self.path}: cell {cell_name} of {name} is in no Liberty file")
        body = statement[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise Refused(f"{self.path}: {name} has a connection by order")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[index + 3:end])
            index = end + 1
            if pin in cell["buses"]:
                names = cell["buses"][pin]
                if bits and len(bits) != len(names):
                    raise Refused(f"{self.path}: {name}.{pin} has {len(bits)} bits for {len(names)}")
                pins.update(zip(names, bits))
            elif pin in cell["pins"]:
                if cell["pins"][pin] == "inout":
                    raise Refused(f"{self.path}: {name}.{pin} is an inout pin")
                if len(bits) > 1:
                    raise Refused(f"{self.path}: {name}.{pin} has {len(bits)} bits")
                if bits:
                    pins[pin] = bits[0]
            else:
                raise Refused(f"{self.path}: {name} ({cell_name}) has no pin {pin}")
        if name in self.instances:
            raise Refused(f"{self.path}: instance {name} twice")
        self.instances[name] = {"cell": cell_name, "pins": pins}

    def direction(self, instance, pin):
        if instance["cell"] == "assign":
            return "output" if pin == "X" else "input"
        return self.library[instance["cell"]]["pins"][pin]

    def kind(self, instance):
        if instance["cell"] == "assign":
            return "buffer"
        return self.library[instance["cell"]]["kind"]

    def connect(self):
        self.drivers = {}
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if self.direction(instance, pin) != "output":
                    continue
                if net.startswith("1'b"):
                    raise Refused(f"{self.path}: {name}.{pin} drives a constant")
                if net in self.drivers:
                    raise Refused(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)

        # Registers by name without synthesis's suffix
        self.registers = {}
        for name, instance in self.instances.items():
            if self.kind(instance) != "flop":
                continue
            found = REGISTER_SUFFIX.match(name.lstrip("\\"))
            key = found.group(1) if found else name.lstrip("\\")
            if key in self.registers:
                raise Refused(f"{self.path}: two registers named {key}")
            self.registers[key] = name
        self.register_of = {name: key for key, name in self.registers.items()}


# ============================================================================
# Cones
# ============================================================================
class Cones:
    """Structural identity of every net, shared by both netlists, so that
    two nets with equal cones get the same number."""

    def __init__(self):
        self.table = {}
        self.keys = []
        self.values = {}
        self.evaluators = {}

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def leaf(self, netlist, net):
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        instance = netlist.instances[name]
        kind = netlist.kind(instance)
        if kind == "tie":
            return ("const", netlist.library[instance["cell"]]["value"])
        if kind == "flop":
            return ("register", netlist.register_of[name], pin)
        if kind in ("latch", "clock_gate"):
            return (kind, name.lstrip("\\"), pin)
        if kind == "macro":
            return ("macro", name.lstrip("\\"), pin)
        return None

    def identify(self, netlist, net):
        """Number of the net's cone, computed without recursion."""
        memo = netlist.cone_ids
        if net in memo:
            return memo[net]
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(netlist, current)
            if leaf is not None:
                memo[current] = self.number(leaf)
                stack.pop()
                continue
            name, pin = netlist.drivers[current]
            instance = netlist.instances[name]
            inputs = sorted((p, n) for p, n in instance["pins"].items() if netlist.direction(instance, p) != "output")
            if instance["cell"] != "assign":
                pins = netlist.library[instance["cell"]]["pins"]
                if len(inputs) != sum(1 for direction in pins.values() if direction == "input"):
                    raise Refused(f"{netlist.path}: gate {name} has an open input")
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                if current in open_nets or any(other in open_nets for other in missing):
                    raise Refused(f"{netlist.path}: combinational loop through {name}")
                open_nets.add(current)
                stack.extend(missing)
                continue
            open_nets.discard(current)
            if netlist.kind(instance) == "buffer":
                memo[current] = memo[inputs[0][1]]
            else:
                signature = netlist.library[instance["cell"]]["signature"]
                key = ("gate", signature, pin, tuple((p, memo[n]) for p, n in inputs))
                memo[current] = self.number(key)
            stack.pop()
        return memo[net]


    # ------------------------------------------------------------------------
    # Random simulation, PATTERNS patterns at once, with equal leaves given
    # equal values in both netlists
    # ------------------------------------------------------------------------
    def evaluator(self, signature, pin):
        if (signature, pin) not in self.evaluators:
            function = dict((name, text) for name, _, text in signature[1])[pin]
            expression = re.sub(r"[A-Za-z_]\w*", lambda found: f"v[{found.group(0)!r}]", function)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            self.evaluators[(signature, pin)] = eval(f"lambda v: {expression}")
        return self.evaluators[(signature, pin)]

    def simulate(self, number):
        stack = [number]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.keys[current]
            if key[0] == "const":
                self.values[current] = MASK if key[1] else 0
            elif key[0] != "gate":
                seed = hashlib.sha256(repr(key).encode()).digest()
                self.values[current] = random.Random(seed).getrandbits(PATTERNS)
            else:
                missing = [child for _, child in key[3] if child not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {name: self.values[child] for name, child in key[3]}
                self.values[current] = self.evaluator(key[1], key[2])(inputs) & MASK
            stack.pop()
        return self.values[number]


def endpoints(netlist):
    """(kind, name, pin) -> net for every cone end."""
    found = {}
    for name, instance in netlist.instances.items():
        kind = netlist.kind(instance)
        if kind not in ("flop", "latch", "clock_gate", "macro"):
            continue
        owner = netlist.register_of[name] if kind == "flop" else name.lstrip("\\")
        for pin, direction in netlist.library[instance["cell"]]["pins"].items():
            if direction == "input":
                found[(kind, owner, pin)] = instance["pins"].get(pin, "")
    for port in netlist.outputs:
        found[("output", port, "")] = port
    return found


def reference(leaf, start):
    """A leaf as the change list names it, registers by their start name."""
    kind = leaf[0]
    if kind == "const":
        return {"const": leaf[1]}
    if kind == "port":
        return {"port": leaf[1]}
    if kind == "register":
        if leaf[1] not in start.registers:
            raise Refused(f"cone reaches register {leaf[1]}, which the start netlist lacks")
        return {"register": leaf[1], "instance": start.registers[leaf[1]].lstrip("\\"), "pin": leaf[2]}
    if kind == "macro":
        return {"macro": leaf[1], "pin": leaf[2]}
    raise Refused(f"cone reaches {kind} {leaf[1:]}, which an ECO cannot copy")


def cone_gates(netlist, start, cones, net, gates):
    """Source of the net, adding the cone's gates of the new netlist to gates."""
    stack = [net]
    sources = {}
    while stack:
        current = stack[-1]
        if current in sources:
            stack.pop()
            continue
        leaf = cones.leaf(netlist, current)
        if leaf is not None:
            sources[current] = reference(leaf, start)
            stack.pop()
            continue
        name, pin = netlist.drivers[current]
        instance = netlist.instances[name]
        inputs = {p: n for p, n in instance["pins"].items() if netlist.direction(instance, p) != "output"}
        missing = [n for n in inputs.values() if n not in sources]
        if missing:
            stack.extend(missing)
            continue
        if netlist.kind(instance) == "buffer":
            sources[current] = sources[next(iter(inputs.values()))]
        else:
            gate = name.lstrip("\\")
            if gate not in gates:
                gates[gate] = {"name": gate, "cell": instance["cell"],
                               "inputs": {p: sources[n] for p, n in sorted(inputs.items())}}
            sources[current] = {"gate": gate, "pin": pin}
        stack.pop()
    return sources[net]


# ============================================================================
# Comparison
# ============================================================================
def compare(start, new):
    cones = Cones()
    start_ends = endpoints(start)
    new_ends = endpoints(new)
    refusals = []

    removed = sorted(key for key in start.registers if key not in new.registers)
    added = sorted(key for key in new.registers if key not in start.registers)
    for key in added:
        refusals.append(f"register {key} is added")
    start_owners = {(kind, owner) for kind, owner, _ in start_ends}
    new_owners = {(kind, owner) for kind, owner, _ in new_ends}
    for kind, owner in sorted(start_owners ^ new_owners):
        if kind != "flop":
            side = "new" if (kind, owner) in new_owners else "start"
            refusals.append(f"{kind} {owner} only in the {side} netlist")
    for kind, owner, pin in sorted(set(start_ends) ^ set(new_ends)):
        if (kind, owner) in start_owners and (kind, owner) in new_owners:
            side = "new" if (kind, owner, pin) in new_ends else "start"
            refusals.append(f"{kind} {owner} pin {pin} only in the {side} netlist")

    for key in sorted(set(start.registers) & set(new.registers)):
        old_cell = start.library[start.instances[start.registers[key]]["cell"]]["signature"]
        new_cell = new.library[new.instances[new.registers[key]]["cell"]]["signature"]
        if old_cell != new_cell:
            refusals.append(f"register {key} changes its cell kind")

    # Equal structure is equal function. Of the rest, a cone that random
    # patterns tell apart is changed. Synthesis restructures logic that the
    # RTL change never touched, and those cones stay as routed.
    changed_ends = []
    suspects = []
    counts = {"endpoints": 0, "structure": 0, "restructured": 0}
    for end in sorted(set(start_ends) & set(new_ends)):
        kind, owner, pin = end
        if kind == "flop" and (owner in removed or owner in added):
            continue
        counts["endpoints"] += 1
        old_net, new_net = start_ends[end], new_ends[end]
        old_id = cones.identify(start, old_net) if old_net else None
        new_id = cones.identify(new, new_net) if new_net else None
        if old_id == new_id:
            counts["structure"] += 1
        elif old_id is None or new_id is None or cones.simulate(old_id) != cones.simulate(new_id):
            changed_ends.append(end)
        else:
            suspects.append((end, old_id, new_id))
    counts["restructured"] = len(suspects)

    changed = []
    gates = {}
    for kind, owner, pin in changed_ends:
        where = f"{kind} {owner}" + (f" pin {pin}" if pin else "")
        new_net = new_ends[(kind, owner, pin)]
        if kind != "flop":
            refusals.append(f"{where} changes its cone")
            continue
        if pin == "CLK":
            refusals.append(f"{where}: a clock change is not an ECO of this stage")
            continue
        if not new_net:
            refusals.append(f"{where} is left open")
            continue
        try:
            source = cone_gates(new, start, cones, new_net, gates)
        except Refused as refusal:
            refusals.append(f"{where}: {refusal}")
            continue
        changed.append({"register": owner, "instance": start.registers[owner].lstrip("\\"),
                        "pin": pin, "source": source})
    return removed, added, changed, gates, refusals, counts


def describe(source):
    if "const" in source:
        return f"constant {source['const']}"
    if "gate" in source:
        return f"gate {source['gate']}/{source['pin']}"
    if "register" in source:
        return f"register {source['register']}/{source['pin']}"
    if "port" in source:
        return f"port {source['port']}"
    return f"macro {source['macro']}/{source['pin']}"


def source_words(source):
    if "const" in source:
        return f"const {source['const']}"
    if "gate" in source:
        return f"gate {source['gate']} {source['pin']}"
    if "register" in source:
        return f"register {source['instance']} {source['pin']}"
    if "port" in source:
        return f"port {source['port']}"
    return f"macro {source['macro']} {source['pin']}"


def edit_list(start, removed, changed, gates):
    """The change list for the layout tool, one edit a line, gates in order
    from the leaves."""
    lines = [f"remove {start.registers[key].lstrip(chr(92))}" for key in removed]
    lines += [f"gate {gate['name']} {gate['cell']}" for gate in gates.values()]
    for gate in gates.values():
        lines += [f"input {gate['name']} {pin} {source_words(source)}" for pin, source in gate["inputs"].items()]
    lines += [f"pin {change['instance']} {change['pin']} {source_words(change['source'])}" for change in changed]
    return "\n".join(lines) + "\n"


def summary(start, removed, added, changed, gates, counts):
    lines = [f"cone ends compared: {counts['endpoints']}, {counts['structure']} of equal structure, "
             f"{counts['restructured']} restructured and equal in {PATTERNS} random patterns"]
    lines.append(f"registers removed: {len(removed)}")
    lines += [f"  {key} ({start.registers[key].lstrip(chr(92))})" for key in removed]
    lines.append(f"registers added: {len(added)}")
    lines.append(f"register pins changed: {len(changed)}")
    kinds = {}
    for change in changed:
        label = f"{change['pin']} to {describe(change['source'])}"
        if "gate" in change["source"]:
            label = f"{change['pin']} to new logic"
        kinds[label] = kinds.get(label, 0) + 1
    lines += [f"  {label}: {count}" for label, count in sorted(kinds.items())]
    lines.append(f"gates to copy: {len(gates)}")
    lines.append("")
    lines.append(f"{'register':<48} {'pin':<8} new source")
    for change in changed:
        lines.append(f"{change['register']:<48} {change['pin']:<8} {describe(change['source'])}")
    for gate in gates.values():
        pins = ", ".join(f"{pin}={describe(source)}" for pin, source in gate["inputs"].items())
        lines.append(f"gate {gate['name']} ({gate['cell']}): {pins}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out_dir)
    for name in ("changes.json", "changes.eco", "changes.txt"):
        (out_dir / name).unlink(missing_ok=True)

    try:
        library = read_liberty(arguments.liberty)
        start = Netlist(arguments.start, library)
        new = Netlist(arguments.new, library)
        removed, added, changed, gates, refusals, counts = compare(start, new)
    except (Refused, OSError) as refusal:
        sys.exit(f"eco_diff: FAIL {refusal}")
    if refusals:
        for refusal in refusals[:50]:
            print(f"eco_diff: {refusal}", file=sys.stderr)
        sys.exit(f"eco_diff: FAIL {len(refusals)} changes that an ECO of register pins cannot carry")
    if not removed and not changed:
        sys.exit("eco_diff: FAIL the netlists have equal register cones, so there is no ECO to make")

    out_dir.mkdir(parents=True, exist_ok=True)
    changes = {
        "start_netlist": arguments.start,
        "new_netlist": arguments.new,
        "removed_registers": [{"register": key, "instance": start.registers[key].lstrip("\\")} for key in removed],
        "added_registers": added,
        "changed_pins": changed,
        "gates": list(gates.values()),
    }
    (out_dir / "changes.json").write_text(json.dumps(changes, indent=1) + "\n")
    (out_dir / "changes.eco").write_text(edit_list(start, removed, changed, gates))
    text = summary(start, removed, added, changed, gates, counts)
    (out_dir / "changes.txt").write_text(text)
    print(text.split("\n\n")[0])


if __name__ == "__main__":
    main()
