#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py : worst lines of each worst-path list
# ============================================================================
"""Usage: path_excerpt.py COUNT REPORT ...

Prints the COUNT worst paths of every list in reports of
scripts/worst_paths.tcl, one line each, and the gain loop's path where a
report holds it. Fails on a list it cannot read.
"""

import re
import sys

LIST_TITLE = re.compile(r"^(setup|hold): worst \d+ (endpoints|paths from input ports|paths to output ports)$")
CELL_TYPE = re.compile(r" \((?:sg13g2_\w+|RM_IHPSG13_\w+|odc|input|output)\)")


def lists(path):
    title = None
    found = {}
    for line in open(path):
        line = line.rstrip("\n")
        if LIST_TITLE.match(line):
            title = line
            found[title] = []
        elif title and (line.startswith(("setup:", "hold:", "gain loop")) or "worst path in full" in line):
            title = None
        elif title and line and not line.startswith(("[", "-", "Startpoint")):
            fields = line.split()
            try:
                slack = float(fields[-1])
            except ValueError:
                sys.exit(f"FAIL unparsed line in {path}: {line}")
            found[title].append((slack, CELL_TYPE.sub("", line[:-len(fields[-1])]).split()))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    count = int(sys.argv[1])
    for path in sys.argv[2:]:
        found = lists(path)
        if len(found) != 6:
            sys.exit(f"FAIL {path} holds {len(found)} lists, not 6")
        print(f"== {path.split('/')[-1]}")
        for title, paths in found.items():
            print(f"-- {title}")
            for slack, names in sorted(paths)[:count]:
                print(f"  {slack:+8.3f}  {'  ->  '.join(names)}")
        text = open(path).read()
        if "\ngain loop:" in text:
            loop = text[text.index("\ngain loop:"):]
            print("-- gain loop")
            for line in loop.splitlines():
                if line.startswith(("Startpoint", "Endpoint")) or line.rstrip().endswith(
                        ("data arrival time", "data required time", "slack (MET)", "slack (VIOLATED)")):
                    print(f"  {line.strip()}")
        print()


if __name__ == "__main__":
    main()
