#!/usr/bin/env python3
# ============================================================================
# eco_spare.py : metal-only patch on spare cells from a new netlist
# ============================================================================
"""Usage: eco_spare.py --liberty LIB [--liberty LIB ...] --def DEF --edits EDITS
                     [--report REPORT] [--verify] ROUTED_NETLIST NEW_NETLIST

Writes the edit list that gives the routed netlist the function of the new
one with its spare cells and tie cells alone, and a report of the patch.
Each edit is a line: 'net NAME', 'connect INSTANCE PIN NET', 'disconnect
INSTANCE PIN', or a comment from '#'. The comment ahead of a spare flop's
edits names the register that it stands for, which --verify reads when it
checks an edit list against the new netlist. Exits 1 with the reason on any
change that spare cells and metal cannot carry.
"""

import argparse
import hashlib
import math
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_diff import Netlist, Refused, read_liberty  # noqa: E402

PATTERNS = 4096
SPARE = re.compile(r"^spare_(\d+)_(inv|nand|nor|xor|xnor|mux|andor|aoi|buf|flop|gate|low|high)(\d*)$")
REVISION = re.compile(r"^(u_regs\.(?:g_config\.)?u_rev)\.g_bit\[(\d+)\]\.u_(high|low)$")
CONSTANT_PORTS = {"scan_en": 0, "test_mode": 0}
SCAN_OUTPUTS = ("scan_out",)
SOLVER_SECONDS = 60

# Spare kinds and the pins that the mapper drives, in the order of its
# functions' arguments
KINDS = {
    "inv":   ("Y", ("A",)),
    "nand":  ("Y", ("A", "B")),
    "nor":   ("Y", ("A", "B")),
    "aoi":   ("Y", ("A1", "A2", "B1")),
    "andor": ("X", ("A1", "A2", "B1")),
    "xor":   ("X", ("A", "B")),
    "xnor":  ("Y", ("A", "B")),
    "mux":   ("X", ("A0", "A1", "S")),
}
KIND_FUNCTIONS = {
    "inv":   lambda a: ~a,
    "nand":  lambda a, b: ~(a & b),
    "nor":   lambda a, b: ~(a | b),
    "xor":   lambda a, b: a ^ b,
    "xnor":  lambda a, b: ~(a ^ b),
    "mux":   lambda a0, a1, s: (a0 & ~s) | (a1 & s),
    "andor": lambda a1, a2, b1: (a1 & a2) | b1,
    "aoi":   lambda a1, a2, b1: ~((a1 & a2) | b1),
}


def fail(message):
    sys.exit(f"eco_spare: FAIL {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Liberty functions
# ============================================================================
class Expression:
    """A Liberty function as a tree of ('var', name), ('const', bit), ('not', x),
    ('and', x, y), ('or', x, y) and ('xor', x, y)."""

    TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = [match for match in self.TOKEN.findall(text)]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Refused(f"Liberty function '{text}' is not understood")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.parse_unary())
        elif token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise Refused("Liberty function with unbalanced parentheses")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("var", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def python_text(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "-1" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], names)})"
    return f"({kind} {smt_text(tree[1], names)} {smt_text(tree[2], names)})"


class Functions:
    """Evaluators and solver text of every cell output, by cell and pin."""

    def __init__(self, library):
        self.library = library
        self.trees = {}
        self.evaluators = {}

    def tree(self, cell, pin):
        key = (cell, pin)
        if key not in self.trees:
            text = self.library[cell]["functions"].get(pin)
            if text is None:
                raise Refused(f"cell {cell} has no function on {pin}")
            self.trees[key] = Expression(text).tree
            self.evaluators[key] = eval(f"lambda v: {python_text(self.trees[key])}")
        return self.trees[key]

    def evaluate(self, cell, pin, values):
        self.tree(cell, pin)
        return self.evaluators[(cell, pin)](values)


# ============================================================================
# One netlist, its cut points and its simulation
# ============================================================================
class Side:
    """A flat netlist seen as logic between cut points: register, latch and
    memory outputs, clock gate outputs, input ports and the revision ties.
    Ports in CONSTANT_PORTS and every other tie cell are constants."""

    def __init__(self, netlist, functions, spares, aliases=None):
        self.aliased = set(aliases or {})
        self.netlist = netlist
        self.functions = functions
        self.library = netlist.library
        self.spares = spares
        self.name = Path(netlist.path).name
        self.loads = defaultdict(list)
        for instance_name, instance in netlist.instances.items():
            for pin, net in instance["pins"].items():
                if netlist.direction(instance, pin) != "output":
                    self.loads[net].append((instance_name, pin))
        self.registers = {key: name for key, name in netlist.registers.items() if not self.is_spare(name)}
        for name, key in (aliases or {}).items():
            self.registers[key] = name
        self.register_of = {name: key for key, name in self.registers.items()}
        self.leaf_of = {}
        self.order = []
        self.sort()

    def is_spare(self, instance_name):
        return plain(instance_name) in self.spares and instance_name not in self.aliased

    def kind(self, instance_name):
        return self.netlist.kind(self.netlist.instances[instance_name])

    def leaf(self, net):
        """Cut point key of a net, or None for a net that a gate drives."""
        if net in self.leaf_of:
            return self.leaf_of[net]
        key = self.find_leaf(net)
        self.leaf_of[net] = key
        return key

    def find_leaf(self, net):
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            if pin in CONSTANT_PORTS:
                return ("const", CONSTANT_PORTS[pin])
            return ("port", pin)
        instance = self.netlist.instances[name]
        kind = self.netlist.kind(instance)
        if kind == "tie":
            found = REVISION.match(plain(name))
            if found:
                return ("revision", f"{found.group(1)}[{found.group(2)}]")
            return ("const", self.library[instance["cell"]]["value"])
        if kind == "flop":
            if name not in self.register_of:
                return ("spare", plain(name), pin)
            return ("register", self.register_of[name], pin)
        if kind == "latch":
            return ("latch", plain(name), pin)
        if kind == "clock_gate":
            return ("clock", plain(name))
        if kind == "macro":
            return ("macro", plain(name), pin)
        return None

    def gate_inputs(self, net):
        name, pin = self.netlist.drivers[net]
        instance = self.netlist.instances[name]
        pins = [(p, n) for p, n in sorted(instance["pins"].items())
                if self.netlist.direction(instance, p) != "output"]
        if instance["cell"] != "assign":
            wanted = [p for p, d in self.library[instance["cell"]]["pins"].items() if d == "input"]
            if len(pins) != len(wanted):
                raise Refused(f"{self.name}: gate {plain(name)} has an open input")
        return name, pin, instance["cell"], pins

    def sort(self):
        """Every gate-driven net, inputs before outputs."""
        state = {}
        for start in self.netlist.drivers:
            if start in state:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if state.get(net) == 2:
                    stack.pop()
                    continue
                if self.leaf(net) is not None:
                    state[net] = 2
                    stack.pop()
                    continue
                _, _, _, pins = self.gate_inputs(net)
                missing = [n for _, n in pins if state.get(n) != 2]
                if state.get(net) == 1 or not missing:
                    if missing:
                        raise Refused(f"{self.name}: combinational loop through net {plain(net)}")
                    state[net] = 2
                    self.order.append(net)
                    stack.pop()
                    continue
                state[net] = 1
                for other in missing:
                    if state.get(other) == 1:
                        raise Refused(f"{self.name}: combinational loop through net {plain(other)}")
                    stack.append(other)

    def gate_value(self, net, values):
        name, pin, cell, pins = self.gate_inputs(net)
        if cell == "assign":
            return values[pins[0][1]]
        return self.functions.evaluate(cell, pin, {p: values[n] for p, n in pins})

    def simulate(self, leaf_value, mask):
        """Value of every net, the leaves' from leaf_value(key)."""
        values = {}
        for net, key in self.leaf_of.items():
            if key is not None:
                values[net] = leaf_value(key) & mask
        for net in self.order:
            values[net] = self.gate_value(net, values) & mask
        return values

    def cone(self, net):
        """Gate-driven nets of the cone in order, and its leaves."""
        seen = set()
        ordered = []
        leaves = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                ordered.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf(current)
            if key is not None:
                leaves.add(current)
                continue
            stack.append((current, True))
            for _, other in self.gate_inputs(current)[3]:
                if other not in seen:
                    stack.append((other, False))
        return ordered, leaves

    def evaluate(self, net, assignment, memo):
        """Single-pattern value of a net for leaf keys in assignment (others 0)."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                memo[current] = leaf_bit(key, assignment)
                stack.pop()
                continue
            _, _, _, pins = self.gate_inputs(current)
            missing = [n for _, n in pins if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.gate_value(current, memo) & 1
            stack.pop()
        return memo[net]

    def buffer_root(self, net):
        """The net that a chain of buffers copies."""
        while self.leaf(net) is None:
            name, _, _, pins = self.gate_inputs(net)
            if self.kind(name) != "buffer":
                break
            net = pins[0][1]
        return net


def leaf_seed(key):
    return hashlib.sha256(repr(key).encode()).digest()


def leaf_bit(key, assignment):
    """Value of a cut point in a single pattern. A register's inverted output
    is the complement of its true output."""
    if key[0] == "const":
        return key[1]
    if key[0] == "register" and key[2] == "Q_N":
        return 1 - assignment.get(("register", key[1], "Q"), 0)
    return assignment.get(key, 0)


class Patterns:
    """Random values of the cut points, equal for equal keys in both netlists,
    with some cut points held at a constant."""

    def __init__(self, count, held=None):
        self.count = count
        self.mask = (1 << count) - 1
        self.held = dict(held or {})

    def __call__(self, key):
        if key[0] == "const":
            return self.mask if key[1] else 0
        if key[0] == "register" and key[2] == "Q_N":
            return ~self(("register", key[1], "Q")) & self.mask
        if key in self.held:
            return self.mask if self.held[key] else 0
        return random.Random(leaf_seed(key)).getrandbits(self.count)


# ============================================================================
# Exact checks
# ============================================================================
class Solver:
    """Equality of functions of both netlists over shared cut points, decided
    by an SMT solver on the two cones alone. A check that the solver does not
    decide is no match."""

    def __init__(self, enabled=True):
        self.enabled = enabled
        self.checks = 0
        self.refuted = 0

    def check(self, left, right, label=""):
        """left and right are terms: (side, net, held), ('const', bit),
        ('not', term), ('and', term, term) or ('xor', term, term). Returns
        None when equal, else a counterexample as a dict of cut point keys."""
        if not self.enabled:
            return None
        self.checks += 1
        text = []
        symbols = {}
        defined = {}

        def leaf_symbol(key):
            if key[0] == "const":
                return "true" if key[1] else "false"
            if key[0] == "register" and key[2] == "Q_N":
                return f"(not {leaf_symbol(('register', key[1], 'Q')) })"
            if key not in symbols:
                symbols[key] = f"c{len(symbols)}"
                text.append(f"(declare-const {symbols[key]} Bool)")
            return symbols[key]

        def term(item):
            if item[0] in ("xor", "and"):
                return f"({item[0]} {term(item[1])} {term(item[2])})"
            if item[0] == "not":
                return f"(not {term(item[1])})"
            if item[0] == "const":
                return "true" if item[1] else "false"
            side, net, held = item
            held = dict(held)
            tag = (id(side), tuple(sorted(held.items())))
            ordered, leaves = side.cone(net)
            if tag not in defined:
                defined[tag] = (f"s{len(defined)}_", {})
            prefix, names = defined[tag]
            for leaf in leaves:
                key = side.leaf(leaf)
                true_output = ("register", key[1], "Q") if key[0] == "register" else key
                if true_output in held:
                    names[leaf] = "true" if held[true_output] ^ (key != true_output) else "false"
                else:
                    names[leaf] = leaf_symbol(key)
            for current in ordered:
                if current in names:
                    continue
                _, pin, cell, pins = side.gate_inputs(current)
                symbol = f"{prefix}{len(names)}"
                if cell == "assign":
                    body = names[pins[0][1]]
                else:
                    body = smt_text(side.functions.tree(cell, pin), {p: names[n] for p, n in pins})
                text.append(f"(define-fun {symbol} () Bool {body})")
                names[current] = symbol
            return names[net]

        left_text = term(left)
        right_text = term(right)
        text.append(f"(assert (not (= {left_text} {right_text})))")
        text.append("(check-sat)")
        if symbols:
            text.append(f"(get-value ({' '.join(symbols.values())}))")
        try:
            result = subprocess.run(["z3", "-in", f"-T:{SOLVER_SECONDS}"], input="\n".join(text) + "\n",
                                    capture_output=True, text=True, timeout=SOLVER_SECONDS + 30)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Refused(f"the SMT solver did not run: {error}")
        answer = result.stdout.split("\n", 1)[0].strip()
        if answer.startswith("(error"):
            raise Refused(f"the SMT solver refused the check of {label}: {answer}")
        if answer == "unsat":
            return None
        self.refuted += 1
        if answer != "sat":
            return {}
        values = dict(re.findall(r"\((c\d+) (true|false)\)", result.stdout))
        return {key: int(values.get(symbol) == "true") for key, symbol in symbols.items()}


# ============================================================================
# Endpoints and clocks
# ============================================================================
def is_clock_pin(kind, pin):
    return pin.endswith("CLK") or (kind == "latch" and pin in ("GATE", "GATE_N"))


def endpoints(side):
    """(kind, owner, pin) -> net of every data input of a register, clock gate
    and memory, and of every output port. A scan flop's SCD and SCE, the
    latches and the scan outputs, which only the scan chains use, are left
    out."""
    found = {}
    netlist = side.netlist
    for name, instance in netlist.instances.items():
        kind = netlist.kind(instance)
        if side.is_spare(name) or kind not in ("flop", "clock_gate", "macro"):
            continue
        owner = side.register_of[name] if kind == "flop" else plain(name)
        for pin, direction in side.library[instance["cell"]]["pins"].items():
            if direction != "input" or is_clock_pin(kind, pin):
                continue
            if kind == "flop" and pin in ("SCD", "SCE"):
                continue
            found[(kind, owner, pin)] = instance["pins"].get(pin, "")
    for port in netlist.outputs:
        if port.split("[")[0] not in SCAN_OUTPUTS:
            found[("output", port, "")] = port
    return found


def endpoint_instance(side, end):
    kind, owner, pin = end
    if kind == "output":
        return None
    return side.registers[owner] if kind == "flop" else instance_named(side, owner)


def instance_named(side, name):
    for candidate in (name, "\\" + name):
        if candidate in side.netlist.instances:
            return candidate
    return None


def clock_root(side, net):
    """Clock gates and the port that a clock net comes from, through buffers
    and inverters."""
    chain = []
    inverted = False
    for _ in range(200):
        driver = side.netlist.drivers.get(net)
        if driver is None:
            return tuple(chain + [("undriven", inverted)])
        name, pin = driver
        if name == "port":
            return tuple(chain + [("port", pin, inverted)])
        instance = side.netlist.instances[name]
        kind = side.netlist.kind(instance)
        cell = instance["cell"]
        if kind == "tie":
            return tuple(chain + [("const", side.library[cell]["value"])])
        if kind == "clock_gate":
            chain.append(("gate", plain(name), inverted))
            net = instance["pins"].get("CLK", "")
            continue
        if cell == "assign":
            net = instance["pins"]["A"]
            continue
        inputs = [p for p, d in side.library[cell]["pins"].items() if d == "input"]
        if kind == "buffer":
            net = instance["pins"].get(inputs[0], "")
            continue
        if kind == "logic" and len(inputs) == 1 and side.functions.tree(cell, pin) == ("not", ("var", inputs[0])):
            inverted = not inverted
            net = instance["pins"].get(inputs[0], "")
            continue
        return tuple(chain + [("cell", plain(name), inverted)])
    return tuple(chain + [("loop", inverted)])


def clock_of(side, instance_name):
    instance = side.netlist.instances[instance_name]
    kind = side.netlist.kind(instance)
    pins = [p for p in side.library[instance["cell"]]["pins"] if is_clock_pin(kind, p)
            and side.library[instance["cell"]]["pins"][p] == "input"]
    return {pin: clock_root(side, instance["pins"].get(pin, "")) for pin in pins}


# ============================================================================
# Spare inventory and placement
# ============================================================================
class Spares:
    """Spare cells by group, from the routed netlist's instance names."""

    def __init__(self, netlist):
        self.groups = defaultdict(dict)
        self.cells = {}
        for name, instance in netlist.instances.items():
            found = SPARE.match(plain(name))
            if found:
                group, kind, number = found.groups()
                label = f"{kind}{number}"
                self.groups[group][label] = plain(name)
                self.cells[plain(name)] = (group, kind, instance["cell"])

    def __contains__(self, name):
        return name in self.cells


def read_def(path):
    """Instance name -> (x, y) in microns, and port name -> (x, y)."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    scale = 1.0 / int(units.group(1)) if units else 0.001

    def section(name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        return found.group(1) if found else ""

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    places = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            places[unescape(found.group(1))] = (int(found.group(2)) * scale, int(found.group(3)) * scale)
    ports = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            ports[unescape(found.group(1))] = (int(found.group(2)) * scale, int(found.group(3)) * scale)
    if not places:
        raise Refused(f"{path}: no placed components")
    return places, ports


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ============================================================================
# Mapping onto spare kinds
# ============================================================================
def cofactor(table, width, index, value):
    result = 0
    position = 0
    for minterm in range(1 << width):
        if (minterm >> index) & 1 == value:
            if (table >> minterm) & 1:
                result |= 1 << position
            position += 1
    return result


def truth_table(function, width):
    """Truth table of a function of width single-bit arguments."""
    table = 0
    for minterm in range(1 << width):
        if function(*[(minterm >> index) & 1 for index in range(width)]) & 1:
            table |= 1 << minterm
    return table


class Mapper:
    """Fewest spare cells for a small function, a tree of spare kinds with
    free tie inputs. Functions of three inputs come from a table of all 256;
    wider ones are split by Shannon expansion into multiplexers."""

    VARIABLES = (0xAA, 0xCC, 0xF0)

    def __init__(self):
        self.table = None
        self.memo = {}

    def small_table(self):
        if self.table is not None:
            return self.table
        best = {0: (0, ("const", 0)), 0xFF: (0, ("const", 1))}
        for index, variable in enumerate(self.VARIABLES):
            best[variable] = (0, ("var", index))
        levels = {0: list(best)}
        cost = 0
        while len(best) < 256 and cost < 8:
            cost += 1
            found = {}
            for kind, (_, pins) in KINDS.items():
                function = KIND_FUNCTIONS[kind]
                for split in compositions(cost - 1, len(pins)):
                    pools = [levels[part] for part in split]
                    for children in product(pools):
                        table = function(*children) & 0xFF
                        if table not in best and table not in found:
                            found[table] = (cost, (kind, children))
            best.update(found)
            levels[cost] = list(found)
        self.table = best
        return best

    def recipe_of(self, table, names):
        cost, recipe = self.small_table()[table]
        if recipe[0] == "var":
            return ("var", names[recipe[1]])
        if recipe[0] == "const":
            return recipe
        return (recipe[0], tuple(self.recipe_of(child, names) for child in recipe[1]))

    def build(self, table, names):
        """(cells, recipe) for a truth table over the leaves in names."""
        width = len(names)
        table &= (1 << (1 << width)) - 1
        key = (table, tuple(names))
        if key in self.memo:
            return self.memo[key]
        depends = [index for index in range(width)
                   if cofactor(table, width, index, 0) != cofactor(table, width, index, 1)]
        if len(depends) < width:
            reduced, current = table, width
            for index in sorted(set(range(width)) - set(depends), reverse=True):
                reduced = cofactor(reduced, current, index, 0)
                current -= 1
            result = self.build(reduced, [names[index] for index in depends])
        elif width <= 3:
            wide = 0
            for minterm in range(8):
                if (table >> (minterm & ((1 << width) - 1))) & 1:
                    wide |= 1 << minterm
            padded = list(names) + [None] * (3 - width)
            result = (self.small_table()[wide][0], self.recipe_of(wide, padded))
        else:
            result = None
            full = (1 << (1 << (width - 1))) - 1
            for index in range(width):
                rest = [name for other, name in enumerate(names) if other != index]
                low = cofactor(table, width, index, 0)
                high = cofactor(table, width, index, 1)
                if high == low ^ full:
                    cost, recipe = self.build(low, rest)
                    option = (cost + 1, ("xor", (("var", names[index]), recipe)))
                else:
                    low_cost, low_recipe = self.build(low, rest)
                    high_cost, high_recipe = self.build(high, rest)
                    option = (low_cost + high_cost + 1, ("mux", (low_recipe, high_recipe, ("var", names[index]))))
                if result is None or option[0] < result[0]:
                    result = option
        self.memo[key] = result
        return result


def compositions(total, parts):
    if parts == 1:
        yield (total,)
        return
    for first in range(total + 1):
        for rest in compositions(total - first, parts - 1):
            yield (first,) + rest


def product(pools):
    if not pools:
        yield ()
        return
    for head in pools[0]:
        for tail in product(pools[1:]):
            yield (head,) + tail


def evaluate_term(item, assignment, memos):
    """Single-pattern value of a solver term."""
    if item[0] == "const":
        return item[1]
    if item[0] == "not":
        return 1 - evaluate_term(item[1], assignment, memos)
    if item[0] in ("xor", "and"):
        first = evaluate_term(item[1], assignment, memos)
        second = evaluate_term(item[2], assignment, memos)
        return first ^ second if item[0] == "xor" else first & second
    side, net, held = item
    values = dict(assignment)
    values.update(held)
    memo = memos.setdefault((id(side), held), {})
    return side.evaluate(net, values, memo)


# ============================================================================
# The patch
# ============================================================================
class Patch:
    """Changed endpoints of the routed netlist against the new one, and the
    fewest spare cells that give each its new function."""

    def __init__(self, routed, new, solver, mapper, count):
        self.routed = routed
        self.new = new
        self.solver = solver
        self.mapper = mapper
        self.count = count
        self.mask = (1 << count) - 1
        self.refusals = []
        self.routed_values = routed.simulate(Patterns(count), self.mask)
        self.new_values = new.simulate(Patterns(count), self.mask)
        self.held_values = {}
        self.same_cache = {}
        self.plans = {}
        self.refuted = []
        self.index = defaultdict(list)
        self.complements = defaultdict(list)
        self.routed_leaves = {}
        for net, key in routed.leaf_of.items():
            if key is not None and key[0] not in ("const", "undriven", "spare", "clock"):
                self.routed_leaves.setdefault(key, net)
        for net in list(routed.leaf_of) + routed.order:
            key = routed.leaf(net)
            if key is not None and key[0] in ("const", "undriven", "spare", "clock"):
                continue
            if net.startswith("1'b") or routed.buffer_root(net) != net:
                continue
            driver = routed.netlist.drivers.get(net)
            if driver and driver[0] != "port" and routed.is_spare(driver[0]):
                continue
            self.index[self.routed_values[net]].append(net)
            self.complements[~self.routed_values[net] & self.mask].append(net)

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------
    def compare(self):
        routed, new = self.routed, self.new
        self.routed_ends = endpoints(routed)
        self.new_ends = endpoints(new)
        self.added = sorted(set(new.registers) - set(routed.registers))
        self.removed = sorted(set(routed.registers) - set(new.registers))

        routed_owners = {(kind, owner) for kind, owner, _ in self.routed_ends if kind in ("clock_gate", "macro")}
        new_owners = {(kind, owner) for kind, owner, _ in self.new_ends if kind in ("clock_gate", "macro")}
        for kind, owner in sorted(routed_owners ^ new_owners):
            side = "new" if (kind, owner) in new_owners else "routed"
            what = "memory" if kind == "macro" else "clock gate"
            self.refusals.append(f"{what} {owner} is only in the {side} netlist")
        for port in sorted(set(routed.netlist.outputs) ^ set(new.netlist.outputs)):
            self.refusals.append(f"output port {port} is only in one netlist")
        for name, instance in new.netlist.instances.items():
            if new.netlist.kind(instance) == "latch" and instance_named(routed, plain(name)) is None:
                self.refusals.append(f"latch {plain(name)} is added")

        # Clocks of everything both netlists have
        for key in sorted(set(new.registers) & set(routed.registers)):
            if clock_of(new, new.registers[key]) != clock_of(routed, routed.registers[key]):
                self.refusals.append(f"register {key} changes its clock")
        for kind, owner in sorted(routed_owners & new_owners):
            if clock_of(new, instance_named(new, owner)) != clock_of(routed, instance_named(routed, owner)):
                self.refusals.append(f"{kind.replace('_', ' ')} {owner} changes its clock")

        # Nets that a new register reaches, which can differ in rare patterns
        # alone, so their endpoints are checked exactly
        reached = set()
        stack = [net for net, key in new.leaf_of.items()
                 if key and key[0] == "register" and key[1] in self.added]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, _ in new.loads.get(net, []):
                instance = new.netlist.instances[name]
                if new.netlist.kind(instance) in ("logic", "buffer"):
                    stack += [n for p, n in instance["pins"].items() if new.netlist.direction(instance, p) == "output"]

        self.changed = []
        self.compared = 0
        self.exact_ends = 0
        for end, new_net in sorted(self.new_ends.items()):
            kind, owner, pin = end
            if kind == "flop" and owner in self.added:
                continue
            if end not in self.routed_ends:
                if (kind, owner) not in new_owners - routed_owners:
                    self.refusals.append(f"{kind} {owner} pin {pin} is only in the new netlist")
                continue
            routed_net = self.routed_ends[end]
            if not routed_net or not new_net:
                if routed_net or new_net:
                    self.refusals.append(f"{kind} {owner} pin {pin} is open in one netlist")
                continue
            self.compared += 1
            if self.routed_values[routed_net] != self.new_values[new_net]:
                self.changed.append(end)
            elif new_net in reached:
                self.exact_ends += 1
                if not self.same(new_net, routed_net, f"endpoint {describe_end(end)}"):
                    self.changed.append(end)
        for end in self.changed:
            kind, owner, pin = end
            if kind == "macro":
                self.refusals.append(f"memory {owner} pin {pin} changes: memory inputs are not patched")
        self.compare_revision()

    def compare_revision(self):
        """Bits of the revision code whose loads change tie cell."""
        def active(side):
            bits = defaultdict(dict)
            for name, instance in side.netlist.instances.items():
                found = REVISION.match(plain(name))
                if not found:
                    continue
                net = next(iter(instance["pins"].values()), "")
                bits[f"{found.group(1)}[{found.group(2)}]"][found.group(3)] = (plain(name), net,
                                                                     bool(net and side.loads.get(net)))
            return bits

        self.tie_moves = []
        routed_bits, new_bits = active(self.routed), active(self.new)
        for bit in sorted(set(routed_bits) | set(new_bits)):
            routed_on = [cell for cell, item in routed_bits[bit].items() if item[2]]
            new_on = [cell for cell, item in new_bits[bit].items() if item[2]]
            if len(routed_on) != 1 or len(new_on) != 1:
                self.refusals.append(f"revision bit {bit} has {len(routed_on)} driving tie cells in the routed "
                                     f"netlist and {len(new_on)} in the new one")
                continue
            if routed_on[0] == new_on[0]:
                continue
            if new_on[0] not in routed_bits[bit]:
                self.refusals.append(f"revision bit {bit} has no {new_on[0]} tie cell in the routed netlist")
                continue
            old_cell, net, _ = routed_bits[bit][routed_on[0]]
            new_cell, idle_net, _ = routed_bits[bit][new_on[0]]
            pin = "L_HI" if new_on[0] == "high" else "L_LO"
            old_pin = "L_HI" if routed_on[0] == "high" else "L_LO"
            self.tie_moves.append({"bit": bit, "net": plain(net), "from": old_cell, "from_pin": old_pin,
                                   "to": new_cell, "to_pin": pin, "value": int(new_on[0] == "high"),
                                   "idle_net": plain(idle_net) if idle_net else ""})

    # ------------------------------------------------------------------------
    # Exact matches
    # ------------------------------------------------------------------------
    def same(self, new_net, routed_net, label):
        key = (new_net, routed_net)
        if key not in self.same_cache:
            if self.routed_values[routed_net] != self.new_values[new_net]:
                self.same_cache[key] = False
            else:
                counterexample = self.solver.check((self.new, new_net, ()), (self.routed, routed_net, ()), label)
                self.same_cache[key] = counterexample is None
                if counterexample is not None:
                    self.refuted.append((label, plain(routed_net)))
        return self.same_cache[key]

    def find(self, term, signature, label, hints=(), complement=False, limit=64):
        """A routed net, its buffers' root, equal to the term (or to its
        complement) in every pattern and by the exact check."""
        table = self.complements if complement else self.index
        candidates = list(dict.fromkeys([hint for hint in hints if hint in table.get(signature, ())]
                                        + table.get(signature, [])))
        memos = {}
        tried = 0
        while candidates and tried < limit:
            candidate = candidates.pop(0)
            tried += 1
            target = (self.routed, candidate, ())
            if complement:
                target = ("not", target)
            counterexample = self.solver.check(term, target, f"{label} = {plain(candidate)}")
            if counterexample is None:
                return candidate
            self.refuted.append((label, plain(candidate)))
            if counterexample:
                wanted = evaluate_term(term, counterexample, memos)
                kept = []
                for other in candidates:
                    value = evaluate_term((self.routed, other, ()), counterexample, memos)
                    if (value ^ complement) == wanted:
                        kept.append(other)
                candidates = kept
        return None

    def held(self, register, value):
        key = (register, value)
        if key not in self.held_values:
            patterns = Patterns(self.count, {("register", register, "Q"): value})
            self.held_values[key] = self.new.simulate(patterns, self.mask)
        return self.held_values[key]

    def new_registers_in(self, net):
        _, leaves = self.new.cone(net)
        found = set()
        for leaf in leaves:
            key = self.new.leaf(leaf)
            if key[0] == "register" and key[1] in self.added:
                found.add(key[1])
        return sorted(found)

    def label(self, net):
        """The new netlist's net, with an endpoint that it drives."""
        ends = [f"{plain(name)}/{pin}" for name, pin in self.new.loads.get(net, [])
                if self.new.kind(name) in ("flop", "clock_gate", "macro")]
        return f"net {plain(net)}" + (f" ({ends[0]})" if ends else "")

    def hints(self, net):
        """Routed nets at the endpoints that the new net drives directly."""
        found = []
        for name, pin in self.new.loads.get(net, []):
            kind = self.new.kind(name)
            if kind == "flop" and name in self.new.register_of:
                end = ("flop", self.new.register_of[name], pin)
            elif kind in ("clock_gate", "macro"):
                end = (kind, plain(name), pin)
            else:
                continue
            routed_net = self.routed_ends.get(end)
            if routed_net:
                found.append(self.routed.buffer_root(routed_net))
        return found

    # ------------------------------------------------------------------------
    # New logic
    # ------------------------------------------------------------------------
    def realize(self, net):
        """(cells, plan) for the new netlist's net in the patched layout."""
        if net in self.plans:
            return self.plans[net]
        self.plans[net] = (math.inf, None)
        key = self.new.leaf(net)
        if key is not None:
            plan = self.leaf_plan(net, key)
        else:
            plan = self.match(net)
            if plan[0] > 0:
                for option in (self.difference(net), self.structure(net)):
                    if option is not None and option[0] < plan[0]:
                        plan = option
        self.plans[net] = plan
        return plan

    def leaf_plan(self, net, key):
        if key[0] == "const":
            return (0, ("const", key[1], None))
        if key[0] == "register" and key[1] in self.added:
            if key[2] != "Q":
                return (math.inf, ("refuse", f"new register {key[1]} is read on {key[2]}"))
            return (0, ("flop", key[1]))
        if key[0] in ("register", "port", "macro", "revision"):
            routed_net = self.routed_leaves.get(key)
            if routed_net is not None:
                return (0, ("net", routed_net, " ".join(map(str, key))))
            if key[0] == "register" and key[2] == "Q_N":
                routed_net = self.routed_leaves.get(("register", key[1], "Q"))
                if routed_net is not None:
                    return (1, ("logic", 0b01, [("net", routed_net, f"register {key[1]} Q")]))
        return (math.inf, ("refuse", f"the new logic reads {' '.join(map(str, key))}, which the routed netlist lacks"))

    def match(self, net):
        signature = self.new_values[net]
        label = self.label(net)
        if signature in (0, self.mask):
            value = int(signature == self.mask)
            if self.solver.check((self.new, net, ()), ("const", value), f"{label} = {value}") is None:
                return (0, ("const", value, label))
            self.refuted.append((label, f"constant {value}"))
        term = (self.new, net, ())
        found = self.find(term, signature, label, self.hints(net))
        if found is not None:
            return (0, ("net", found, label))
        found = self.find(term, signature, label, complement=True)
        if found is not None:
            return (1, ("logic", 0b01, [("net", found, f"complement of {label}")]))
        return (math.inf, None)

    def difference(self, net):
        """The net as its cofactor with the new register low, changed where
        the register is high: new = old ^ (register & difference)."""
        registers = self.new_registers_in(net)
        if len(registers) != 1:
            return None
        register = registers[0]
        key = ("register", register, "Q")
        low_term = (self.new, net, ((key, 0),))
        high_term = (self.new, net, ((key, 1),))
        low = self.held(register, 0)[net]
        high = self.held(register, 1)[net]
        label = self.label(net)
        old = self.find(low_term, low, f"{label} with {register} low")
        if old is None:
            return None
        change = ("xor", low_term, high_term)
        old_input = ("net", old, f"{label} with {register} low")
        if low ^ high == self.mask and self.solver.check(change, ("const", 1), f"{label} follows {register}") is None:
            table, inputs = 0b0110, [("flop", register), old_input]
        else:
            where = self.find(change, low ^ high, f"{label} depends on {register}")
            if where is None:
                return None
            # Where the old function and the difference never meet, or the
            # difference lies within it, an OR or an AND-NOT takes fewer cells
            old_term, where_term = (self.routed, old, ()), (self.routed, where, ())
            inputs = [("flop", register), old_input, ("net", where, f"where {label} depends on {register}")]
            if low & (low ^ high) == 0 and self.solver.check(
                    ("and", old_term, where_term), ("const", 0), f"{label} disjoint") is None:
                table = truth_table(lambda z, x, g: x | (z & g), 3)
            elif ~low & (low ^ high) & self.mask == 0 and self.solver.check(
                    ("and", ("not", old_term), where_term), ("const", 0), f"{label} within") is None:
                table = truth_table(lambda z, x, g: x & ~(z & g), 3)
            else:
                table = truth_table(lambda z, x, g: x ^ (z & g), 3)
        cells, _ = self.mapper.build(table, list(range(len(inputs))))
        return (cells, ("logic", table, inputs))

    def structure(self, net):
        name, pin, cell, pins = self.new.gate_inputs(net)
        if cell == "assign" or self.new.kind(name) == "buffer":
            return self.realize(pins[0][1])
        evaluate = self.new.functions.evaluators
        self.new.functions.tree(cell, pin)
        table = truth_table(lambda *bits: evaluate[(cell, pin)](dict(zip([p for p, _ in pins], bits))), len(pins))
        cells, _ = self.mapper.build(table, list(range(len(pins))))
        for _, other in pins:
            cells += self.realize(other)[0]
        return (cells, ("logic", table, [("new", other) for _, other in pins]))

    # ------------------------------------------------------------------------
    # Reuse of the routed gates on a path that only the endpoint reads
    # ------------------------------------------------------------------------
    def private(self, net, target):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > 400:
                return False
            for name, pin in self.routed.loads.get(current, []):
                if (name, pin) == target:
                    continue
                instance = self.routed.netlist.instances[name]
                if self.routed.netlist.kind(instance) not in ("logic", "buffer") or self.routed.is_spare(name):
                    return False
                stack += [n for p, n in instance["pins"].items()
                          if self.routed.netlist.direction(instance, p) == "output"]
        return True

    def rectify(self, new_net, routed_net, target, depth=0):
        """(cells, rewires) that give the routed net the new net's function by
        changing inputs of routed gates that only this endpoint reads, or None."""
        if self.same(new_net, routed_net, f"net {plain(new_net)} = {plain(routed_net)}"):
            return (0, [])
        new_root = self.new.buffer_root(new_net)
        routed_root = self.routed.buffer_root(routed_net)
        if depth > 30 or self.new.leaf(new_root) is not None or self.routed.leaf(routed_root) is not None:
            return None
        if not self.private(routed_root, target):
            return None
        new_name, new_pin, new_cell, new_pins = self.new.gate_inputs(new_root)
        routed_name, routed_pin, routed_cell, routed_pins = self.routed.gate_inputs(routed_root)
        if new_cell == "assign" or routed_cell == "assign":
            return None
        functions = self.new.functions
        if ([p for p, _ in new_pins] != [p for p, _ in routed_pins]
                or smt_text(functions.tree(new_cell, new_pin), {p: p for p, _ in new_pins})
                != smt_text(functions.tree(routed_cell, routed_pin), {p: p for p, _ in routed_pins})):
            return None
        total = 0
        rewires = []
        for (pin, new_input), (_, routed_input) in zip(new_pins, routed_pins):
            label = f"net {plain(new_input)} = {plain(routed_input)}"
            if self.same(new_input, routed_input, label):
                continue
            direct = self.realize(new_input)[0]
            below = self.rectify(new_input, routed_input, target, depth + 1)
            if below is not None and below[0] <= direct:
                total += below[0]
                rewires += below[1]
            else:
                total += direct
                rewires.append((routed_name, pin, new_input))
        return (total, rewires)


def describe_end(end):
    kind, owner, pin = end
    if kind == "output":
        return f"output {owner}"
    return f"{owner}/{pin}" if kind != "flop" else f"{owner} {pin}"


# ============================================================================
# Cells of the patch
# ============================================================================
class Design:
    """The chosen new cells and flops, and the routed pins they drive.
    Operands are ('routed', net), ('const', bit), ('cell', index) and
    ('flop', register)."""

    def __init__(self, patch, hold_buffers=2):
        self.patch = patch
        self.hold_buffers = hold_buffers
        self.cells = []
        self.flops = {}
        self.pins = []
        self.ports = []
        self.sources = {}
        self.built = {}
        self.emitted = {}

    def full(self, root):
        """Whether the net and every buffered copy of it drive the kit's
        fanout limit already."""
        routed = self.patch.routed
        stack, seen = [root], {root}
        while stack:
            net = stack.pop()
            if len(routed.loads.get(net, [])) < FANOUT_LIMIT:
                return False
            for name, _ in routed.loads.get(net, []):
                instance = routed.netlist.instances[name]
                if routed.netlist.kind(instance) == "buffer" and not routed.is_spare(name):
                    for pin, other in instance["pins"].items():
                        if routed.netlist.direction(instance, pin) == "output" and other not in seen:
                            seen.add(other)
                            stack.append(other)
        return True

    def operand(self, plan, label):
        kind = plan[0] if plan else None
        if kind == "net":
            self.sources[plan[2]] = plain(plan[1])
            # A net at its fanout limit is read through a spare buffer,
            # which takes over one of its loads as well
            if self.full(plan[1]):
                key = ("split", plan[1])
                if key not in self.emitted:
                    self.cells.append({"kind": "buf", "inputs": [("routed", plan[1])], "split": True,
                                       "label": f"{label}, a copy of {plain(plan[1])}"})
                    self.emitted[key] = ("cell", len(self.cells) - 1)
                return self.emitted[key]
            return ("routed", plan[1])
        if kind == "const":
            if plan[2]:
                self.sources[plan[2]] = f"constant {plan[1]}"
            return ("const", plan[1])
        if kind == "flop":
            # A new register on the ungated clock hangs on the tree ahead of
            # the gated registers that it feeds, so it reads out through a
            # spare buffer to keep hold at the fast corner
            flop = self.flops.get(plan[1])
            if flop is not None and flop["enable"] is None:
                key = ("hold", plan[1])
                if key not in self.emitted:
                    source = ("flop", plan[1])
                    for _ in range(self.hold_buffers):
                        self.cells.append({"kind": "buf", "inputs": [source],
                                           "label": f"{plan[1]} Q, delayed for hold"})
                        source = ("cell", len(self.cells) - 1)
                    self.emitted[key] = source
                return self.emitted[key]
            return ("flop", plan[1])
        if kind == "logic":
            _, table, inputs = plan
            operands = [self.input(item, label) for item in inputs]
            _, recipe = self.patch.mapper.build(table, list(range(len(inputs))))
            return self.emit(recipe, operands, label)
        if kind == "refuse":
            raise Refused(plan[1])
        raise Refused(f"no way found to build {label}")

    def input(self, item, label):
        if item[0] == "new":
            net = item[1]
            if net not in self.built:
                cost, plan = self.patch.realize(net)
                if cost == math.inf:
                    raise Refused(plan[1] if plan and plan[0] == "refuse" else f"no way found to build net {plain(net)}")
                self.built[net] = self.operand(plan, label)
            return self.built[net]
        return self.operand(item, label)

    def emit(self, recipe, operands, label):
        if recipe[0] == "var":
            if recipe[1] is None:
                raise Refused(f"the mapping of {label} reads an input that its function ignores")
            return operands[recipe[1]]
        if recipe[0] == "const":
            return recipe
        children = tuple(self.emit(child, operands, label) for child in recipe[1])
        key = (recipe[0], children)
        if key not in self.emitted:
            self.cells.append({"kind": recipe[0], "inputs": list(children), "label": label})
            self.emitted[key] = ("cell", len(self.cells) - 1)
        return self.emitted[key]

    def add_flop(self, register):
        new = self.patch.new
        name = new.registers[register]
        instance = new.netlist.instances[name]
        cell = new.library[instance["cell"]]
        extra = [pin for pin in instance["pins"] if pin not in ("D", "RESET_B", "CLK", "Q")]
        if extra or "RESET_B" not in cell["pins"] or cell["functions"].get("Q") != "IQ":
            raise Refused(f"new register {register} is a {instance['cell']}, which no spare flop stands for")
        roots = clock_of(new, name)["CLK"]
        if len(roots) == 1 and roots[0][0] == "port" and not roots[0][2]:
            domain, enable = roots[0][1], None
        elif (len(roots) == 2 and roots[0][0] == "gate" and roots[1][0] == "port"
              and not roots[0][2] and not roots[1][2]):
            domain = roots[1][1]
            gate = new.netlist.instances[instance_named(new, roots[0][1])]
            enable = self.input(("new", gate["pins"]["GATE"]), f"enable of {register}")
        else:
            raise Refused(f"new register {register} has a clock that no spare gate gives: {roots}")
        flop = {"register": register, "domain": domain, "enable": enable}
        self.flops[register] = flop
        flop["d"] = self.input(("new", instance["pins"]["D"]), f"{register} D")
        flop["reset"] = self.input(("new", instance["pins"]["RESET_B"]), f"{register} RESET_B")
        return flop

    def build(self):
        patch = self.patch
        for register in patch.added:
            self.add_flop(register)
        self.choices = []
        for end in patch.changed:
            kind, owner, pin = end
            new_net = patch.new_ends[end]
            routed_net = patch.routed_ends[end]
            label = describe_end(end)
            direct = patch.realize(new_net)
            reuse = None
            if kind != "output":
                target = (endpoint_instance(patch.routed, end), pin)
                reuse = patch.rectify(new_net, routed_net, target)
            if reuse is not None and reuse[0] < direct[0]:
                self.choices.append((label, "routed gates rewired", reuse[0]))
                for instance, gate_pin, net in reuse[1]:
                    self.pins.append((instance, gate_pin, self.input(("new", net), label), label))
            elif direct[0] == math.inf:
                raise Refused(direct[1][1] if direct[1] and direct[1][0] == "refuse" else f"no way found to build {label}")
            else:
                self.choices.append((label, "new source", direct[0]))
                source = self.input(("new", new_net), label)
                if kind != "output":
                    self.pins.append((endpoint_instance(patch.routed, end), pin, source, label))
                    continue

                # An output port keeps its net, which a new cell drives in
                # place of the old driver
                if source[0] != "cell" or "net" in self.cells[source[1]]:
                    self.cells.append({"kind": "buf", "inputs": [source], "label": label})
                    source = ("cell", len(self.cells) - 1)
                self.cells[source[1]]["net"] = owner
                self.ports.append(owner)
        return self


# ============================================================================
# Spares for the new cells
# ============================================================================
SPARE_PINS = dict(KINDS, buf=("X", ("A",)))

# The kit's Liberty views limit every output to eight loads, and a new clock
# branch hangs only on a tree cell of at least this drive
FANOUT_LIMIT = 8
CLOCK_DRIVE_MIN = 4

# Spare buffers behind a new register on the ungated clock. Its leaf comes
# about 0.4 ns ahead of the gated registers' at the fast corner, and one
# buffer of drive 4 adds about 60 to 70 ps. --hold-buffers sets another count
# for a layout whose leaves lie farther apart.
HOLD_BUFFERS = 2


class Layout:
    """Free spares and their places, and the nearest free spare of the right
    kind for every new cell and flop."""

    def __init__(self, routed, spares, places, ports, reach):
        self.routed = routed
        self.spares = spares
        self.places = places
        self.ports = ports
        self.reach = reach
        self.free = defaultdict(list)
        self.gates = {}
        self.ties = {}
        for group, members in sorted(spares.groups.items()):
            high = self.output_net(members.get("high"))
            lows = [self.output_net(members[label]) for label in sorted(members) if label.startswith("low")]
            self.ties[group] = {1: high, 0: next((net for net in lows if net), None)}
            gate = members.get("gate")
            if gate:
                self.gates[group] = self.gate_state(gate)
        for name, (group, kind, _) in sorted(spares.cells.items()):
            if kind in ("low", "high", "gate"):
                continue
            if kind not in SPARE_PINS and kind != "flop":
                continue
            if self.is_free(name) and name in places:
                self.free[kind].append(name)

    def instance(self, name):
        found = instance_named(self.routed, name)
        return self.routed.netlist.instances[found] if found else None

    def output_net(self, name):
        instance = self.instance(name) if name else None
        if instance is None:
            return None
        nets = [net for pin, net in instance["pins"].items() if self.routed.netlist.direction(instance, pin) == "output"]
        return plain(nets[0]) if nets else None

    def is_free(self, name):
        instance = self.instance(name)
        netlist = self.routed.netlist
        for pin, net in instance["pins"].items():
            if netlist.direction(instance, pin) == "output":
                if self.routed.loads.get(net):
                    return False
            elif pin != "CLK" and self.routed.leaf(net) not in (("const", 0), ("const", 1)):
                return False
        return True

    def gate_state(self, name):
        # A group's gate hangs on the ungated tree, or behind a coarse gate
        # that is stopped in operation; a used gate then moves its clock pin
        # onto the nearest net of the ungated tree
        instance = self.instance(name)
        roots = clock_root(self.routed, instance["pins"].get("CLK", ""))
        last = roots[-1] if roots else ("undriven",)
        domain = last[1] if last[0] == "port" and not last[2] else None
        ungated = len(roots) == 1
        enable = self.routed.leaf(instance["pins"].get("GATE", "1'b0"))
        state = {("const", 0): "off", ("const", 1): "on"}.get(enable, "used")
        clock = plain(instance["pins"].get("CLK", ""))
        if not ungated and domain is not None:
            clock = self.nearest_ungated(domain, self.places.get(plain(name)))
        return {"name": name, "domain": domain, "state": state, "enable": None,
                "clock": clock, "move_clock": not ungated}

    def nearest_ungated(self, domain, place):
        """The net of the ungated clock tree of a port whose driver lies
        nearest to a place and can take one more load within the kit's
        fanout limit."""
        if not hasattr(self, "ungated_nets"):
            self.ungated_nets = defaultdict(list)
            for net, driver in self.routed.netlist.drivers.items():
                if driver[0] == "port" or not self.routed.loads.get(net):
                    continue
                if len(self.routed.loads[net]) >= FANOUT_LIMIT:
                    continue
                instance = self.routed.netlist.instances[driver[0]]
                if self.routed.netlist.kind(instance) not in ("buffer", "logic"):
                    continue
                # A weak tree cell drives a new branch with too slow an edge
                strength = re.search(r"_(\d+)$", instance["cell"])
                if strength is None or int(strength.group(1)) < CLOCK_DRIVE_MIN:
                    continue
                if not re.match(r"^(clkbuf|clkload)", plain(driver[0])):
                    continue
                roots = clock_root(self.routed, net)
                if len(roots) == 1 and roots[0][0] == "port" and not roots[0][2]:
                    where = self.places.get(plain(driver[0]))
                    if where is not None:
                        self.ungated_nets[roots[0][1]].append((plain(net), where))
        options = self.ungated_nets.get(domain, [])
        if not options or place is None:
            return None
        return min(options, key=lambda option: distance(option[1], place))[0]

    def position(self, net):
        """Place of a routed net's driver."""
        driver = self.routed.netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return self.ports.get(driver[1])
        return self.places.get(plain(driver[0]))

    def copies(self, root):
        """The net and every buffered copy of it."""
        found = [root]
        stack = [root]
        while stack:
            net = stack.pop()
            for name, _ in self.routed.loads.get(net, []):
                instance = self.routed.netlist.instances[name]
                if self.routed.netlist.kind(instance) == "buffer" and not self.routed.is_spare(name):
                    for pin, other in instance["pins"].items():
                        if self.routed.netlist.direction(instance, pin) == "output" and other not in found:
                            found.append(other)
                            stack.append(other)
        return found

    def nearest_copy(self, root, place):
        copies = self.copies(root)
        if place is None:
            return root
        # A copy whose driver already has its full fanout takes no new load
        free = [net for net in copies if len(self.routed.loads.get(net, [])) < FANOUT_LIMIT]
        return min(free or copies, key=lambda net: distance(self.position(net) or (math.inf, math.inf), place))

    def assign(self, design):
        """Spare name for each cell index and flop register."""
        items = [("flop", register) for register in design.flops] + [("cell", index) for index in range(len(design.cells))]
        fixed = {item: [] for item in items}
        neighbours = {item: [] for item in items}

        def link(item, operand):
            if operand[0] == "routed":
                fixed[item].append(self.position(operand[1]))
            elif operand[0] in ("cell", "flop"):
                neighbours[item].append(operand)
                neighbours[operand].append(item)

        for index, cell in enumerate(design.cells):
            for operand in cell["inputs"]:
                link(("cell", index), operand)
            if "net" in cell:
                fixed[("cell", index)].append(self.ports.get(cell["net"]))
        for register, flop in design.flops.items():
            link(("flop", register), flop["d"])
        for instance, _, source, _ in design.pins:
            if source[0] in ("cell", "flop") and instance is not None:
                fixed[source].append(self.places.get(plain(instance)))

        placed = {}
        targets = {item: centroid(fixed[item]) for item in items}
        for _ in range(8):
            for item in items:
                points = fixed[item] + [placed.get(other, targets.get(other)) for other in neighbours[item]]
                targets[item] = centroid(points) or targets[item]

        chosen = {}
        taken = set()
        order = [item for item in items if item[0] == "flop"] + sorted(
            (item for item in items if item[0] == "cell"), key=lambda item: -len([p for p in fixed[item] if p]))
        for item in order:
            points = fixed[item] + [placed.get(other, targets.get(other)) for other in neighbours[item]]
            target = centroid(points) or targets[item]
            if item[0] == "flop":
                name = self.pick_flop(design.flops[item[1]], target, taken)
            else:
                name = self.pick_cell(design.cells[item[1]]["kind"], target, taken, item)
            chosen[item] = name
            taken.add(name)
            placed[item] = self.places[name]
            if target is not None and distance(target, self.places[name]) > self.reach:
                raise Refused(f"the nearest free spare for {describe_item(item, design)} is {name}, "
                              f"{distance(target, self.places[name]):.0f} um away (reach {self.reach:.0f} um)")
            targets[item] = target
        design.targets = targets
        return chosen

    def pick_cell(self, kind, target, taken, item):
        free = [name for name in self.free.get(kind, []) if name not in taken]
        if not free:
            if not any(kind == spare_kind for _, spare_kind, _ in self.spares.cells.values()):
                raise Refused(f"the patch needs a {kind} cell and no spare is of that kind")
            raise Refused(f"too few free spare {kind} cells: all {len(self.free.get(kind, []))} are taken")
        if target is None:
            return free[0]
        return min(free, key=lambda name: distance(self.places[name], target))

    def pick_flop(self, flop, target, taken):
        options = []
        for name in self.free.get("flop", []):
            if name in taken:
                continue
            group = self.spares.cells[name][0]
            gate = self.gates.get(group)
            if gate is None or gate["domain"] != flop["domain"]:
                continue
            if flop["enable"] is None or gate["state"] == "off" or (
                    gate["state"] == "patch" and gate["enable"] == flop["enable"]):
                options.append(name)
        if not options:
            raise Refused(f"no free spare flop whose group gate can take clock {flop['domain']}"
                          + (" with an enable" if flop["enable"] else ""))
        name = min(options, key=lambda option: distance(self.places[option], target) if target else 0)
        gate = self.gates[self.spares.cells[name][0]]
        if flop["enable"] is None:
            # A register on the ungated clock hangs on the net that feeds the
            # group's gate, or on the ungated tree's nearest net where the
            # gate sits behind a stopped coarse gate. The group's gate stays
            # off for the group's other flop.
            flop["gate"] = None
            flop["clock"] = gate["clock"] if not gate["move_clock"] else \
                self.nearest_ungated(flop["domain"], self.places[name])
            if flop["clock"] is None:
                raise Refused(f"no net of the ungated {flop['domain']} tree for a spare flop")
            return name
        if gate["state"] == "off":
            gate["state"] = "patch"
            gate["enable"] = flop["enable"]
            gate["opened"] = True
        flop["gate"] = gate["name"]
        return name


def describe_item(item, design):
    if item[0] == "flop":
        return f"register {item[1]}"
    cell = design.cells[item[1]]
    return f"{cell['kind']} cell of {cell['label']}"


# ============================================================================
# Edit list
# ============================================================================
def write_edits(patch, design, layout, chosen):
    """Edit lines, and the net of every new cell and flop."""
    routed = patch.routed
    existing = {plain(net) for net in routed.loads} | {plain(net) for net in routed.netlist.drivers}
    names = {}
    counter = 0
    for item in [("flop", register) for register in design.flops] + [("cell", i) for i in range(len(design.cells))]:
        if item[0] == "cell" and "net" in design.cells[item[1]]:
            names[item] = design.cells[item[1]]["net"]
            continue
        while True:
            counter += 1
            name = f"eco_metal_{counter}"
            if name not in existing:
                break
        names[item] = name

    def group_of(spare):
        return layout.spares.cells[spare][0]

    def net_of(operand, place, group):
        if operand[0] == "routed":
            return plain(layout.nearest_copy(operand[1], place))
        if operand[0] == "const":
            tie = layout.ties.get(group, {}).get(operand[1])
            if tie is None:
                raise Refused(f"spare group {group} has no tie {'high' if operand[1] else 'low'} net")
            return tie
        return names[operand]

    def nearest_group(place):
        groups = [group for group in layout.ties if layout.ties[group][0] and layout.ties[group][1]]
        return min(groups, key=lambda group: distance(layout.places.get(f"spare_{group}_high", (0, 0)), place or (0, 0)))

    lines = ["# Metal-only patch: spare cells and tie cells only, names as in the routed netlist"]
    if patch.tie_moves:
        lines.append("# Revision code")
    for move in patch.tie_moves:
        lines.append(f"# bit {move['bit']} reads {move['value']}: net {move['net']} moves to {move['to']}")
        lines.append(f"disconnect {move['from']} {move['from_pin']}")
        lines.append(f"connect {move['to']} {move['to_pin']} {move['net']}")
        # The cell left idle takes the other's empty net, as in the start
        if move["idle_net"]:
            lines.append(f"connect {move['from']} {move['from_pin']} {move['idle_net']}")

    lines.append("# New nets")
    for item, name in names.items():
        if item[0] == "flop" or "net" not in design.cells[item[1]]:
            lines.append(f"net {name}")

    for port in design.ports:
        driver = routed.netlist.drivers.get(port)
        if driver and driver[0] != "port":
            lines.append(f"# output {port} takes a new driver")
            lines.append(f"disconnect {plain(driver[0])} {driver[1]}")

    if design.flops:
        lines.append("# Spare flops and their group clock gates")
    for register, flop in design.flops.items():
        spare = chosen[("flop", register)]
        group = group_of(spare)
        place = layout.places[spare]
        lines.append(f"# {register} on {spare}, clock {flop['domain']}")
        lines.append(f"connect {spare} D {net_of(flop['d'], place, group)}")
        lines.append(f"connect {spare} RESET_B {net_of(flop['reset'], place, group)}")
        lines.append(f"connect {spare} Q {names[('flop', register)]}")
        if flop.get("clock"):
            lines.append(f"connect {spare} CLK {flop['clock']}")
            continue
        gate = layout.gates[group]
        if gate.get("opened"):
            gate["opened"] = False
            enable = flop["enable"] if flop["enable"] is not None else ("const", 1)
            lines.append(f"connect {gate['name']} GATE {net_of(enable, layout.places.get(gate['name'], place), group)}")
            if gate["move_clock"]:
                if gate["clock"] is None:
                    raise Refused(f"no net of the ungated {gate['domain']} tree for {gate['name']}")
                lines.append(f"connect {gate['name']} CLK {gate['clock']}")

    if design.cells:
        lines.append("# Spare gates")
    for index, cell in enumerate(design.cells):
        spare = chosen[("cell", index)]
        group = group_of(spare)
        place = layout.places[spare]
        output, inputs = SPARE_PINS[cell["kind"]]
        lines.append(f"# {cell['kind']} for {cell['label']}")
        instance = layout.instance(spare)
        for pin, operand in zip(inputs, cell["inputs"]):
            current = instance["pins"].get(pin)
            if operand[0] == "const" and current and routed.leaf(current) == ("const", operand[1]):
                continue
            source = net_of(operand, place, group)
            lines.append(f"connect {spare} {pin} {source}")
        lines.append(f"connect {spare} {output} {names[('cell', index)]}")
        if cell.get("split"):
            moved = split_load(routed, layout, source, place)
            lines.append(f"# the load nearest to the buffer moves onto its output")
            lines.append(f"connect {moved[0]} {moved[1]} {names[('cell', index)]}")

    lines.append("# Endpoints and routed gates")
    for instance, pin, source, label in design.pins:
        place = layout.places.get(plain(instance))
        group = nearest_group(place) if source[0] == "const" else None
        lines.append(f"connect {plain(instance)} {pin} {net_of(source, place, group)}")
    return lines, names


def split_load(routed, layout, net, place):
    """The data pin of a standard cell on a net, nearest to a place, that
    can move onto a spare buffer's copy of the net."""
    options = []
    for name, pin in routed.loads.get(net, []):
        instance = routed.netlist.instances[name]
        if routed.is_spare(name) or pin in ("CLK", "GATE") or not instance["cell"].startswith("sg13g2_"):
            continue
        where = layout.places.get(plain(name))
        if where is not None:
            options.append((distance(where, place), plain(name), pin))
    if not options:
        raise Refused(f"net {plain(net)} is at its fanout limit and no load can move to a copy")
    return min(options)[1:]


def apply_edits(netlist, lines):
    """A copy of the netlist with the edits made, and the nets they touch."""
    copy = Netlist.__new__(Netlist)
    copy.__dict__.update(netlist.__dict__)
    copy.instances = {name: {"cell": item["cell"], "pins": dict(item["pins"])} for name, item in netlist.instances.items()}
    by_plain = {plain(name): name for name in copy.instances}
    nets = {}
    for instance in copy.instances.values():
        for net in instance["pins"].values():
            nets.setdefault(plain(net), net)
    for port in copy.inputs + copy.outputs:
        nets.setdefault(port, port)
    touched = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net" and len(words) == 2:
            if words[1] in nets:
                raise Refused(f"edit {number}: net {words[1]} exists")
            nets[words[1]] = words[1]
            continue
        if words[0] in ("connect", "disconnect") and len(words) == (4 if words[0] == "connect" else 3):
            name = by_plain.get(words[1])
            if name is None:
                raise Refused(f"edit {number}: no instance {words[1]}")
            pins = copy.instances[name]["pins"]
            if words[2] not in copy.library[copy.instances[name]["cell"]]["pins"]:
                raise Refused(f"edit {number}: {words[1]} has no pin {words[2]}")
            if words[2] in pins:
                touched.add(pins[words[2]])
                del pins[words[2]]
            if words[0] == "connect":
                if words[3] not in nets:
                    raise Refused(f"edit {number}: no net {words[3]}")
                pins[words[2]] = nets[words[3]]
                touched.add(nets[words[3]])
            continue
        raise Refused(f"edit {number}: cannot read '{line}'")
    copy.cone_ids = {}
    copy.connect()
    return copy, touched


# ============================================================================
# Check of the patched netlist
# ============================================================================
def verify(routed_netlist, new, functions, spares, lines, count, solver, removed):
    """Findings of the patched routed netlist against the new netlist: every
    endpoint in random patterns, and those that the edits reach exactly."""
    patched, touched = apply_edits(routed_netlist, lines)
    aliases = {}
    findings = []

    # The comment ahead of a spare flop's edits names the register it stands for
    for line in lines:
        found = re.match(r"# (\S+) on (spare_\d+_flop\d*), clock", line)
        if found:
            aliases[instance_named_in(patched, found.group(2))] = found.group(1)
    side = Side(patched, functions, spares, aliases)
    check = Patch(side, new, solver, Mapper(), count)
    check.compare()
    findings += [refusal for refusal in check.refusals if "changes its clock" not in refusal]
    for refusal in check.refusals:
        if "changes its clock" in refusal:
            register = refusal.split()[1]
            if register not in aliases.values():
                findings.append(refusal)
    for register in check.added:
        findings.append(f"register {register} has no spare flop")
    for end in check.changed:
        findings.append(f"{describe_end(end)} differs")
    if check.tie_moves:
        findings.append(f"revision bits {[move['bit'] for move in check.tie_moves]} still differ")

    # Clocks of the spare flops
    for name, register in aliases.items():
        roots = clock_of(side, name)["CLK"]
        wanted = clock_of(new, new.registers[register])["CLK"]
        if len(wanted) == 1 and roots == wanted:
            continue
        if len(roots) != 2 or roots[0][0] != "gate" or roots[1] != wanted[-1]:
            findings.append(f"register {register} is clocked from {roots}, not from {wanted}")
            continue
        gate = patched.instances[instance_named_in(patched, roots[0][1])]
        enable = gate["pins"].get("GATE", "")
        if len(wanted) == 1:
            if side.leaf(enable) != ("const", 1):
                findings.append(f"gate {roots[0][1]} of register {register} is not held open")
        else:
            new_gate = new.netlist.instances[instance_named(new, wanted[0][1])]
            if not check.same(new_gate["pins"]["GATE"], enable, f"enable of {register}"):
                findings.append(f"gate {roots[0][1]} of register {register} has another enable")

    # Every endpoint that an edited net reaches, exactly
    reached = set()
    stack = list(touched)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in side.loads.get(net, []):
            instance = patched.instances[name]
            if patched.kind(instance) in ("logic", "buffer"):
                stack += [n for p, n in instance["pins"].items() if patched.direction(instance, p) == "output"]
    exact = 0
    for end, routed_net in check.routed_ends.items():
        new_net = check.new_ends.get(end)
        if new_net and routed_net in reached:
            exact += 1
            if not check.same(new_net, routed_net, f"patched {describe_end(end)}") and end not in check.changed:
                findings.append(f"{describe_end(end)} differs in the exact check")

    # A register that the new netlist lacks must reach no endpoint
    for register in removed:
        name = patched.registers.get(register)
        start = [net for pin, net in patched.instances[name]["pins"].items()
                 if patched.direction(patched.instances[name], pin) == "output"] if name else []
        seen = set()
        while start:
            net = start.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in side.loads.get(net, []):
                instance = patched.instances[load]
                if patched.kind(instance) in ("logic", "buffer"):
                    start += [n for p, n in instance["pins"].items() if patched.direction(instance, p) == "output"]
                elif not (patched.kind(instance) == "flop" and pin in ("SCD",)):
                    findings.append(f"removed register {register} still drives {plain(load)}/{pin}")
                    start = []
                    break
    return findings, check.compared, exact, len(touched)


def instance_named_in(netlist, name):
    for candidate in (name, "\\" + name):
        if candidate in netlist.instances:
            return candidate
    return None


# ============================================================================
# Report
# ============================================================================
def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def report_text(arguments, patch, design, layout, chosen, names, findings, checked):
    compared, exact, touched = checked
    lines = [f"routed netlist  {arguments.routed}", f"new netlist     {arguments.new}",
             f"patterns        {patch.count}", f"exact check     {'on' if patch.solver.enabled else 'OFF'}", ""]

    lines.append("Endpoints")
    lines.append(f"  compared {patch.compared}, changed {len(patch.changed)}, checked exactly because a new "
                 f"register reaches them {patch.exact_ends}")
    lines.append(f"  registers added {len(patch.added)}, removed {len(patch.removed)}")
    rows = [(label, how, cells) for label, how, cells in design.choices]
    rows += [(f"{register} (new register)", "spare flop", 1) for register in design.flops]
    lines += ["  " + line for line in table(rows, ("endpoint", "patch", "new cells"))] if rows else []
    lines.append("")

    lines.append("Revision code")
    if patch.tie_moves:
        rows = [(move["bit"], move["net"], move["from"], move["to"], move["value"]) for move in patch.tie_moves]
        lines += ["  " + line for line in table(rows, ("bit", "net", "from", "to", "reads"))]
    else:
        lines.append("  unchanged")
    lines.append("")

    lines.append("Matched nets")
    rows = sorted(design.sources.items())
    lines += ["  " + line for line in table(rows, ("function of the new netlist", "routed net"))] if rows else ["  none"]
    lines.append(f"  candidates refuted by the exact check: {len(patch.refuted)} "
                 f"(solver calls {patch.solver.checks})")
    refuted = sorted(patch.refuted, key=lambda item: item[0] not in design.sources)
    for label, candidate in refuted[:12]:
        lines.append(f"    {label}: not {candidate}")
    if len(refuted) > 12:
        lines.append(f"    and {len(refuted) - 12} more")
    lines.append("")

    lines.append("Spares used")
    rows = []
    for item, spare in chosen.items():
        group, kind, cell = layout.spares.cells[spare]
        target = getattr(design, "targets", {}).get(item)
        away = f"{distance(target, layout.places[spare]):.0f}" if target else "-"
        what = f"register {item[1]}" if item[0] == "flop" else design.cells[item[1]]["label"]
        rows.append((spare, group, cell, names.get(item, ""), away, what))
    lines += ["  " + line for line in table(rows, ("spare", "group", "cell", "output net", "um from target", "for"))] \
        if rows else ["  none"]
    for group, gate in sorted(layout.gates.items()):
        if gate["state"] == "patch":
            enable = "tie-high net" if gate["enable"] is None else "enable net"
            lines.append(f"  gate {gate['name']} opened ({enable}), clock {gate['domain']}")
    counts = defaultdict(int)
    for spare in chosen.values():
        counts[layout.spares.cells[spare][1]] += 1
    free = {kind: len(spares) for kind, spares in layout.free.items()}
    lines.append("  kinds used of free: " + ", ".join(f"{kind} {counts[kind]}/{free.get(kind, 0)}" for kind in sorted(free)))
    lines.append("")

    lines.append("Check of the patched netlist")
    lines.append(f"  endpoints compared in {patch.count} patterns: {compared}; reached by the {touched} edited nets "
                 f"and compared exactly: {exact}")
    lines += [f"  FAIL {finding}" for finding in findings] or ["  every endpoint equals the new netlist's"]
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================
def read_sides(arguments):
    library = read_liberty(arguments.liberty)
    functions = Functions(library)
    routed_netlist = Netlist(arguments.routed, library)
    new_netlist = Netlist(arguments.new, library)
    spares = Spares(routed_netlist)
    routed = Side(routed_netlist, functions, spares)
    new = Side(new_netlist, functions, Spares(new_netlist))
    return functions, spares, routed, new


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True, help="edit list to write, or to read with --verify")
    parser.add_argument("--report")
    parser.add_argument("--patterns", type=int, default=PATTERNS)
    parser.add_argument("--reach", type=float, default=300.0, help="farthest spare from its inputs and loads, um")
    parser.add_argument("--no-exact", action="store_true", help="trust the random patterns alone")
    parser.add_argument("--hold-buffers", type=int, default=HOLD_BUFFERS,
                        help="spare buffers behind a new register on the ungated clock")
    parser.add_argument("--verify", action="store_true", help="check an existing edit list instead")
    parser.add_argument("routed")
    parser.add_argument("new")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    solver = Solver(enabled=not arguments.no_exact)

    try:
        functions, spares, routed, new = read_sides(arguments)
        if not spares.cells:
            raise Refused(f"{arguments.routed} has no spare cells")
        patch = Patch(routed, new, solver, Mapper(), arguments.patterns)
        patch.compare()
        if arguments.verify:
            lines = Path(arguments.edits).read_text().splitlines()
            findings, compared, exact, touched = verify(routed.netlist, new, functions, spares, lines,
                                                        arguments.patterns, Solver(), patch.removed)
            for finding in findings:
                print(f"eco_spare: {finding}")
            if findings:
                fail(f"the edit list leaves {len(findings)} differences")
            print(f"eco_spare: PASS {compared} endpoints equal in {arguments.patterns} patterns, "
                  f"{exact} reached by the {touched} edited nets equal exactly")
            return
        if patch.refusals:
            for refusal in patch.refusals[:40]:
                print(f"eco_spare: {refusal}", file=sys.stderr)
            raise Refused(f"{len(patch.refusals)} changes that spare cells cannot carry")
        if not patch.changed and not patch.added and not patch.tie_moves:
            raise Refused("the netlists have equal functions, so there is nothing to patch")

        design = Design(patch, arguments.hold_buffers).build()
        places, ports = read_def(arguments.def_file)
        layout = Layout(routed, spares, places, ports, arguments.reach)
        chosen = layout.assign(design)
        lines, names = write_edits(patch, design, layout, chosen)
        findings, compared, exact, touched = verify(routed.netlist, new, functions, spares, lines,
                                                    arguments.patterns, solver, patch.removed)
    except (Refused, OSError) as refusal:
        fail(refusal)

    text = report_text(arguments, patch, design, layout, chosen, names, findings, (compared, exact, touched))
    if arguments.report:
        Path(arguments.report).write_text(text)
    if findings:
        print(text)
        fail(f"the patched netlist differs from the new one in {len(findings)} places")
    Path(arguments.edits).write_text("\n".join(lines) + "\n")
    edits = sum(1 for line in lines if line and not line.startswith("#"))
    print(f"eco_spare: {len(patch.changed)} endpoints changed, {len(design.flops)} registers added, "
          f"{len(design.cells)} spare gates, {len(patch.tie_moves)} tie moves, {edits} edits")


if __name__ == "__main__":
    main()
