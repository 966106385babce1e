#!/usr/bin/env python3
# ============================================================================
# gds_base_compare.py : base layers of an ECO GDS against its release
# ============================================================================

import argparse
import collections
import os
import sys
import time

import klayout.db as db

# ============================================================================
# Layer classes of IHP SG13G2
# ============================================================================
# Numbers and names are those of the PDK's KLayout layer properties
# (sg13g2.lyp). Every datatype of a number takes the class of the number, so
# the drawing, pin, label, fill and OPC shapes of Activ are all base. A number
# that is in none of the three tables fails the check.

# Metal1 to TopMetal2 and the vias between them, which a metal-only ECO may
# change
WIRING = {
    8: "Metal1",    19: "Via1",      10: "Metal2",    29: "Via2",
    30: "Metal3",   49: "Via3",      50: "Metal4",    66: "Via4",
    67: "Metal5",   125: "TopVia1",  126: "TopMetal1", 133: "TopVia2",
    134: "TopMetal2",
}

# Annotation that no mask is made from and that changes no device. NoRCX and
# NoMetFiller only steer the extraction and the fill of the metal stack.
MARKERS = {
    63: "TEXT",       189: "prBoundary", 148: "NoRCX",     160: "NoMetFiller",
    190: "Exchange0", 191: "Exchange1",  192: "Exchange2", 193: "Exchange3",
    194: "Exchange4",
}

# Everything else the PDK defines must stay as released. This is more than the
# layers below Metal1: MIM, the thin-film resistor, the passivation and the pad
# layers are masks that no rerouting touches, and a device or rule marker
# (DigiBnd, SRAM, Recog, RES and the like) placed over base shapes changes the
# devices that LVS extracts or the rules that DRC applies to them.
BASE = {
    # front-end masks
    40: "Substrate",   1: "Activ",       5: "GatPoly",     6: "Cont",
    7: "nSD",          14: "pSD",        28: "SalBlock",   31: "NWell",
    32: "nBuLay",      46: "PWell",      44: "ThickGateOx", 128: "PolyRes",
    257: "isoNWell",   131: "nBuLayCut", 15: "NLDB",       45: "PLDB",
    92: "RedBuLay",    112: "NLDD",      113: "PLDD",      114: "NExt",
    115: "PExt",       116: "NExtHV",    117: "PExtHV",    127: "INLDPWL",

    # bipolar front end
    3: "BiWind",       13: "BasPoly",    33: "EmWind",     35: "DeepCo",
    55: "EmPoly",      70: "Varicap",    90: "EmWind3",    91: "EmWiHV3",
    101: "ColOpen",    139: "ColWind",   156: "EmWiHV",    152: "DeepVia",
    157: "LBE",        54: "FBE",

    # device and rule markers
    16: "DigiBnd",     25: "SRAM",       24: "RES",        26: "TRANS",
    60: "DigiSub",     99: "Recog",      69: "MemCap",     62: "NoDRC",
    68: "RadHard",     93: "SMOS",       48: "IC",         27: "IND",
    39: "EdgeSeal",    111: "EXTBlock",  51: "HeatTrans",  52: "HeatRes",

    # MIM, resistor, passivation and pad layers
    36: "MIM",         129: "Vmim",      146: "ThinFilmRes", 9: "Passiv",
    41: "dfpad",       98: "Polimide",   159: "AlCuStop",  142: "FLM",
    132: "AntMetal1",  83: "AntVia1",    84: "AntMetal2",

    # backside, bonding, memory, sensor, photonic and graphene options
    20: "BackMetal1",  23: "BackPassiv", 72: "IntBondVia", 73: "IntBondMet",
    74: "DevBondVia",  75: "DevBondMet", 76: "DevTrench",  77: "Redist",
    124: "MEMPAD",     143: "HafniumOx", 145: "MEMVia",    147: "RFMEM",
    153: "FGEtch",     154: "CtrGat",    155: "FGImp",     135: "SNSRing",
    136: "Sensor",     137: "SNSArms",   138: "SNSCMOSVia", 149: "SNSBotVia",
    151: "SNSTopVia",  78: "GraphBot",   79: "GraphTop",   85: "GraphCont",
    86: "SiWG",        87: "SiGrating",  88: "SiNGrating", 89: "GraphPas",
    97: "GraphPad",    109: "GraphMetal1", 110: "GraphMet1L", 118: "GraphGate",
    119: "SiNWG",
}

LISTED = 20
SITE_UM = 0.48


def layer_class(pair):
    for table, name in ((WIRING, "wiring"), (MARKERS, "marker"), (BASE, "base")):
        if pair[0] in table:
            return name
    return None


def layer_label(pair):
    names = {**WIRING, **MARKERS, **BASE}
    return f"{names.get(pair[0], '?')} {pair[0]}/{pair[1]}"


# ============================================================================
# Layout helpers
# ============================================================================
def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def used_layers(layout):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            pairs[(info.layer, info.datatype)] = index
    return pairs


# A cell with no base geometry in its own shapes or below it (the router's via
# cells, for one) may be added or removed, and its placements in the top cell
# are not compared. A cell that both files hold must still be identical.
def base_cells(layout, layers):
    base_indexes = [index for pair, index in layers.items() if layer_class(pair) == "base"]
    holding = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in base_indexes) or \
                any(child in holding for child in cell.each_child_cell()):
            holding.add(cell_index)
    return {layout.cell(index).name for index in holding}


def trans_key(trans):
    return (trans.disp.x, trans.disp.y, round(trans.angle, 6), trans.is_mirror(), round(trans.mag, 9))


def placements(inst):
    if inst.is_regular_array() or inst.cell_inst.is_complex():
        return list(inst.cell_inst.each_cplx_trans())
    return [db.ICplxTrans(inst.trans)]


def child_placements(layout, cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        for trans in placements(inst):
            found[(name, trans_key(trans))] += 1
    return found


def own_texts(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


# ============================================================================
# Report
# ============================================================================
class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    def fail(self, text):
        self.failures += 1
        self.say(f"FAIL {text}")

    def fail_list(self, items):
        for text in items[:LISTED]:
            self.fail(text)
        if len(items) > LISTED:
            self.failures += len(items) - LISTED
            self.say(f"FAIL ... and {len(items) - LISTED} more of the same kind")

    def close(self):
        verdict = "BASE LAYERS PASS" if self.failures == 0 else "BASE LAYERS FAIL"
        self.say(f"differences       {self.failures}")
        self.say(verdict)
        if self.path:
            folder = os.path.dirname(self.path)
            if folder:
                os.makedirs(folder, exist_ok=True)
            with open(self.path, "w") as report_file:
                report_file.write("\n".join(self.lines) + "\n")
        return 0 if self.failures == 0 else 1


def where(trans, dbu):
    return f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) {str(trans).split()[0]}"


# ============================================================================
# Comparison steps
# ============================================================================
def check_layers(report, layers):
    pairs = sorted(set(layers["reference"]) | set(layers["candidate"]))
    for pair in pairs:
        if layer_class(pair) is None:
            files = [side for side in ("reference", "candidate") if pair in layers[side]]
            report.fail(f"layer {pair[0]}/{pair[1]} in the {' and '.join(files)} is not classified")
    for kind in ("base", "wiring", "marker"):
        members = [layer_label(pair) for pair in pairs if layer_class(pair) == kind]
        report.say(f"{kind + ' layers':<18}{', '.join(members) if members else 'none'}")
    return [pair for pair in pairs if layer_class(pair) == "base"]


def compare_cells(report, layouts, layers, base_names, top_name):
    reference, candidate = layouts["reference"], layouts["candidate"]
    names = {side: {cell.name for cell in layout.each_cell()} for side, layout in layouts.items()}
    shared = sorted((names["reference"] & names["candidate"]) - {top_name})
    pairs = sorted(set(layers["reference"]) | set(layers["candidate"]))

    differing = []
    for name in shared:
        cells = (reference.cell(name), candidate.cell(name))
        for pair in pairs:
            shapes = []
            for layout, cell, side in zip((reference, candidate), cells, ("reference", "candidate")):
                index = layers[side].get(pair)
                shapes.append(cell.shapes(index) if index is not None else db.Shapes())
            if shapes[0].is_empty() and shapes[1].is_empty():
                continue
            if not (db.Region(shapes[0]) ^ db.Region(shapes[1])).is_empty():
                differing.append(f"cell {name} differs on {layer_label(pair)} "
                                 f"({shapes[0].size()} shapes in the reference, {shapes[1].size()} in the candidate)")
            elif own_texts(shapes[0]) != own_texts(shapes[1]):
                differing.append(f"cell {name} differs in its texts on {layer_label(pair)}")
        if child_placements(reference, cells[0]) != child_placements(candidate, cells[1]):
            differing.append(f"cell {name} differs in its child instances")

    removed = sorted(names["reference"] - names["candidate"] - {top_name})
    added = sorted(names["candidate"] - names["reference"] - {top_name})
    report.fail_list(differing)
    report.fail_list([f"cell {name} removed, it holds base geometry" for name in removed if name in base_names])
    report.fail_list([f"cell {name} added, it holds base geometry" for name in added if name in base_names])

    wiring_removed = sum(1 for name in removed if name not in base_names)
    wiring_added = sum(1 for name in added if name not in base_names)
    report.say(f"{'cells':<18}{len(shared)} compared, {len(differing)} differing, "
               f"{sum(1 for name in shared if name in base_names)} hold base geometry")
    report.say(f"{'wiring cells':<18}{wiring_removed} removed, {wiring_added} added (allowed)")


# Each removed placement pairs with the nearest added one of its cell. Very
# many changes of one cell are left unpaired to bound the run time.
def pair_moves(removed, added):
    moves = []
    by_cell = collections.defaultdict(list)
    for name, key in added:
        by_cell[name].append(key)
    left = []
    for name, key in removed:
        candidates = by_cell.get(name)
        if not candidates or len(candidates) * len(removed) > 4_000_000:
            left.append((name, key))
            continue
        nearest = min(candidates, key=lambda other: abs(other[0] - key[0]) + abs(other[1] - key[1]))
        candidates.remove(nearest)
        moves.append((name, key, nearest))
    still_added = [(name, key) for name, keys in by_cell.items() for key in keys]
    return moves, left, still_added


def compare_instances(report, layouts, tops, base_names):
    dbu = layouts["reference"].dbu
    found = {}
    wiring = {}
    for side, layout in layouts.items():
        names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        found[side] = collections.Counter()
        wiring[side] = 0
        for inst in tops[side].each_inst():
            name = names[inst.cell_index]
            for trans in placements(inst):
                if name in base_names:
                    found[side][(name, trans_key(trans))] += 1
                else:
                    wiring[side] += 1

    removed = list((found["reference"] - found["candidate"]).elements())
    added = list((found["candidate"] - found["reference"]).elements())

    # same place, other cell
    swaps = []
    added_at = collections.defaultdict(list)
    for name, key in added:
        added_at[key[:2]].append((name, key))
    unswapped = []
    for name, key in removed:
        others = [entry for entry in added_at.get(key[:2], []) if entry[0] != name]
        if others:
            added_at[key[:2]].remove(others[0])
            swaps.append((name, others[0][0], key))
        else:
            unswapped.append((name, key))
    added = [entry for entries in added_at.values() for entry in entries]

    moves, removed, added = pair_moves(unswapped, added)

    def text(key):
        return where(db.ICplxTrans(key[4], key[2], key[3], db.Vector(key[0], key[1])), dbu)

    report.fail_list([f"instance moved: {name} from {text(old)} to {text(new)}" for name, old, new in moves])
    report.fail_list([f"instance swapped: {old} replaced by {new} at {text(key)}" for old, new, key in swaps])
    report.fail_list([f"instance removed: {name} at {text(key)}" for name, key in sorted(removed)])
    report.fail_list([f"instance added: {name} at {text(key)}" for name, key in sorted(added)])

    count = {side: sum(found[side].values()) for side in found}
    report.say(f"{'top instances':<18}{count['reference']} of base cells in the reference, "
               f"{count['candidate']} in the candidate")
    report.say(f"{'':<18}{len(moves)} moved, {len(swaps)} swapped, {len(removed)} removed, {len(added)} added")
    report.say(f"{'':<18}{wiring['reference']} and {wiring['candidate']} wiring instances not compared")


def compare_flat(report, layouts, tops, layers, base_pairs, threads):
    dbu = layouts["reference"].dbu
    store = db.DeepShapeStore()
    store.threads = threads
    report.say(f"{'layer':<18}{'reference':>12}{'candidate':>12}{'xor':>10}{'xor um2':>12}")
    for pair in base_pairs:
        regions = []
        texts = []
        for side in ("reference", "candidate"):
            index = layers[side].get(pair)
            if index is None:
                regions.append(db.Region())
                texts.append([])
                continue
            regions.append(db.Region(tops[side].begin_shapes_rec(index), store))
            texts.append(own_texts(tops[side].shapes(index)))
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * dbu * dbu
        report.say(f"{layer_label(pair):<18}{regions[0].count():>12}{regions[1].count():>12}"
                   f"{polygons:>10}{area:>12.3f}")
        if polygons:
            box = difference.bbox()
            plural = "s" if polygons > 1 else ""
            report.fail(f"layer {layer_label(pair)} differs in the flattened top: {polygons} polygon{plural}, "
                        f"{area:.3f} um2 in the XOR, within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; "
                        f"{box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if texts[0] != texts[1]:
            report.fail(f"layer {layer_label(pair)} differs in the top cell's own texts")


def compare(arguments):
    started = time.time()
    report = Report(arguments.report)
    report.say(f"{'reference':<18}{arguments.reference}")
    report.say(f"{'candidate':<18}{arguments.candidate}")
    report.say(f"{'top cell':<18}{arguments.top}")
    try:
        layouts = {"reference": read_gds(arguments.reference), "candidate": read_gds(arguments.candidate)}
        if layouts["reference"].dbu != layouts["candidate"].dbu:
            report.fail(f"database units differ: {layouts['reference'].dbu} and {layouts['candidate'].dbu} um")
            return report.close()
        tops = {side: layout.cell(arguments.top) for side, layout in layouts.items()}
        for side, top in tops.items():
            if top is None:
                report.fail(f"top cell {arguments.top} not found in the {side}")
        if report.failures:
            return report.close()
        report.say(f"{'read':<18}{time.time() - started:.1f} s")

        # layers and cells
        layers = {side: used_layers(layout) for side, layout in layouts.items()}
        base_pairs = check_layers(report, layers)
        base_names = base_cells(layouts["reference"], layers["reference"]) | \
            base_cells(layouts["candidate"], layers["candidate"])
        compare_cells(report, layouts, layers, base_names, arguments.top)

        # top placements
        compare_instances(report, layouts, tops, base_names)
        report.say(f"{'cells and places':<18}{time.time() - started:.1f} s")

        # flattened base layers
        compare_flat(report, layouts, tops, layers, base_pairs, arguments.threads)
        report.say(f"{'elapsed':<18}{time.time() - started:.1f} s with {arguments.threads} threads")
    except Exception as error:
        report.fail(f"the comparison could not run: {type(error).__name__}: {error}")
    return report.close()


# ============================================================================
# Faulty copies
# ============================================================================
# The check must fail on these. The moved and swapped cells are the lowest
# placement of their cell, and an .expect file holds the FAIL line that each
# must give.
def lowest_placement(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    insts = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index() and not inst.is_regular_array()]
    return min(insts, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x), default=None)


def swap_pair(layout, top):
    preferred = [("sg13g2_nand2_1", "sg13g2_nor2_1"), ("sg13g2_inv_2", "sg13g2_buf_1")]
    for old, new in preferred:
        if layout.cell(old) and layout.cell(new) and layout.cell(old).bbox() == layout.cell(new).bbox() \
                and lowest_placement(layout, top, old):
            return old, new
    placed = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()})
    logic = [name for name in placed if name.startswith("sg13g2_") and "fill" not in name]
    for old in logic:
        for new in logic:
            if old != new and layout.cell(old).bbox() == layout.cell(new).bbox():
                return old, new
    raise SystemExit("no two placed standard cells of the same size to swap")


def write_faulty(arguments):
    os.makedirs(arguments.directory, exist_ok=True)

    def output(name):
        return os.path.join(arguments.directory, name)

    def expect(name, line):
        with open(output(name), "w") as expect_file:
            expect_file.write(line + "\n")
        print(f"{name:<18}{line}")

    # moved by one site
    layout = read_gds(arguments.reference)
    top = layout.cell(arguments.top)
    name = "sg13g2_inv_1"
    inst = lowest_placement(layout, top, name)
    if inst is None:
        raise SystemExit(f"no placement of {name} in {arguments.top}")
    old = db.ICplxTrans(inst.trans)
    inst.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
    new = db.ICplxTrans(inst.trans)
    layout.write(output("moved.gds"))
    expect("moved.expect", f"FAIL instance moved: {name} from {where(old, layout.dbu)} to {where(new, layout.dbu)}")

    # swapped for a cell of the same size
    layout = read_gds(arguments.reference)
    top = layout.cell(arguments.top)
    old_name, new_name = swap_pair(layout, top)
    inst = lowest_placement(layout, top, old_name)
    inst.cell_index = layout.cell(new_name).cell_index()
    layout.write(output("swapped.gds"))
    expect("swapped.expect", f"FAIL instance swapped: {old_name} replaced by {new_name} "
                             f"at {where(db.ICplxTrans(inst.trans), layout.dbu)}")

    # metal only, and a base shape only
    for file_name, pair in (("metal.gds", (10, 0)), ("base_shape.gds", (1, 0))):
        layout = read_gds(arguments.reference)
        top = layout.cell(arguments.top)
        box = top.bbox()
        step = round(5 / layout.dbu)
        corner = db.Point(box.left + step, box.bottom + step)
        top.shapes(layout.layer(*pair)).insert(db.Box(corner, corner + db.Vector(step // 5, step // 5)))
        layout.write(output(file_name))
    expect("base_shape.expect", f"FAIL layer {layer_label((1, 0))} differs in the flattened top")


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s [--threads N] REFERENCE CANDIDATE TOP REPORT\n"
              "       %(prog)s --write-faulty DIRECTORY REFERENCE TOP")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5), metavar="N")
    parser.add_argument("--write-faulty", dest="directory")
    arguments = parser.parse_args()

    if arguments.directory:
        if len(arguments.files) != 2:
            parser.error("--write-faulty takes REFERENCE and TOP")
        arguments.reference, arguments.top = arguments.files
        write_faulty(arguments)
        return 0

    if len(arguments.files) != 4:
        parser.error("give REFERENCE CANDIDATE TOP REPORT")
    arguments.reference, arguments.candidate, arguments.top, arguments.report = arguments.files
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
