#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : kit antenna deck without diode credit
# ============================================================================
"""Usage: antenna_strict.py --gds GDS --top CELL --work DIR --report FILE [--threads N]
       antenna_strict.py --bad --work DIR --report FILE [--threads N]

Runs the kit's antenna deck on a GDS in a stricter form: a net earns no
protection from a diode that only a higher metal joins, so every gate is
judged on the metal that reaches it while its diode is still cut off. The
deck is edited in a copy under DIR and each edit must match exactly once.

With --bad the deck runs on a small layout of its own with one inverter whose
input carries a large Metal1 plate, which the check must report.

Writes FILE with the count of each rule and one line per violation, and
exits 1 on any violation, on a deck edit that does not match, or on a report
that cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
CELL_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

# (pattern, replacement): no diode credit for any gate, the diode's own area
# as the only protection, and the rule files read from the kit
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'"),
]

METAL1 = (8, 0)


def strict_deck(work):
    text = (DECK_DIR / "antenna.drc").read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"antenna_strict: deck edit '{pattern}' matched {count} times, expected once")
    deck = work / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def bad_layout(work):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(CELL_GDS))
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("antenna_strict: sg13g2_inv_1 not in the kit's cell layout")
    top = layout.create_cell("odc_antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

    # A strip from the input pin to a plate of 2,000 um2, against a gate of
    # 0.24 um2 and a ratio limit of 200
    metal = layout.layer(*METAL1)
    unit = layout.dbu
    top.shapes(metal).insert(db.Box(int(-60 / unit), int(1.60 / unit), int(0.50 / unit), int(1.80 / unit)))
    top.shapes(metal).insert(db.Box(int(-60 / unit), int(-20 / unit), int(-10 / unit), int(20 / unit)))

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.cell(index).prune_cell()
    gds = work / "odc_antenna_bad.gds"
    layout.write(str(gds))
    return gds, top.name


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_strict: report {path} unreadable: {error}")
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name] = category.findtext("description") or ""
    if not rules:
        sys.exit(f"antenna_strict: report {path} lists no rule")
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna_strict: report {path} has no item list")
    found = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        shape = ""
        ratio = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            figure = re.match(r"\[#(\w+_ratio|sum_\w+)\] float: ([-+0-9.eE]+)", text)
            if figure:
                ratio = max(ratio, float(figure.group(2)))
            elif text.startswith("polygon:") and not shape:
                shape = text.split("(", 1)[1].split(";", 1)[0]
        found.append((rule, item.findtext("cell") or "", f"at ({shape}) ratio {ratio:.1f}"))
    return rules, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    deck = strict_deck(work)
    if arguments.bad:
        gds, top = bad_layout(work)
    elif arguments.gds and arguments.top:
        gds, top = Path(arguments.gds).resolve(), arguments.top
    else:
        sys.exit(__doc__)
    if not gds.is_file():
        sys.exit(f"antenna_strict: no layout {gds}")

    database = work / "antenna_strict.lyrdb"
    database.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={database}", "-rd", f"threads={arguments.threads}"]
    with open(work / "antenna_strict.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"antenna_strict: deck run failed ({result.returncode}), see {work / 'antenna_strict.log'}")

    rules, found = read_report(database)
    counts = {rule: 0 for rule in rules}
    for rule, _, _ in found:
        counts[rule] = counts.get(rule, 0) + 1

    lines = [f"strict antenna deck on {gds.name}, top cell {top}", "", f"{'rule':<18} {'violations':>10}"]
    lines += [f"{rule:<18} {counts[rule]:>10}" for rule in sorted(counts)]
    lines += ["", "violations"]
    lines += [f"{rule:<18} {cell:<20} {values}" for rule, cell, values in found] or ["none"]
    verdict = "ANTENNA STRICT PASS" if not found else f"ANTENNA STRICT FAIL ({len(found)} violations)"
    lines += ["", verdict]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(verdict)
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
