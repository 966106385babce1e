#!/usr/bin/env python3
# ============================================================================
# bad_views.py : read-back check run on views with one fault each
# ============================================================================
"""Usage: bad_views.py --views DIR --work DIR -- CHECK_ARGUMENTS

Builds copies of the view folder, each with one fault: a setup arc of the
slow model moved by 0.1 ns, a hold arc of the fast model moved by 0.05 ns, a
pin of the abstract moved to TopMetal2, one net taken out of the slow
parasitics, a reference pin of the shift constraints that matches nothing,
and the shift constraints left out. Runs check_views.py on each
with the remaining arguments, and exits 1 unless the check fails every copy
at the items that the fault concerns.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
MOVED_PIN = "gain_load"


# ============================================================================
# Faults
# ============================================================================
def shift_arc(port, kind, shift):
    """Adds shift to every value of the port's first rise table of that kind."""
    def fault(text):
        pin = text.index(f'pin("{port}")')
        arc = text.index(f"timing_type : {kind}_rising;", pin)
        start = text.index("values(", text.index("rise_constraint", arc))
        end = text.index(");", start)
        values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + shift:.5f}", text[start:end])
        return text[:start] + values + text[end:], f"{kind} rise arc of {port} moved by {shift:+} ns"
    return fault


def move_pin(text):
    """Puts the pin's shape on TopMetal2."""
    start = text.index(f"  PIN {MOVED_PIN}\n")
    end = text.index(f"  END {MOVED_PIN}\n", start)
    block, count = re.subn(r"(?m)^(\s+)LAYER Metal\d ;$", r"\1LAYER TopMetal2 ;", text[start:end])
    if count != 1:
        raise ValueError(f"{MOVED_PIN}: {count} port layers")
    return text[:start] + block + text[end:], f"pin {MOVED_PIN} moved to TopMetal2"


def remove_net(text):
    """Takes out the first net that has a driver and at least one load."""
    for found in re.finditer(r"(?ms)^\*D_NET (\S+) .*?^\*END\n", text):
        connections = re.findall(r"(?m)^\*[IP] ", found.group(0))
        if len(connections) >= 2:
            mapped = re.search(rf"(?m)^{re.escape(found.group(1))} (\S+)$", text)
            name = mapped.group(1) if mapped else found.group(1)
            return text[:found.start()] + text[found.end():], f"net {name} removed"
    raise ValueError("no net with a load")


def rename_reference(text):
    """Points the first reference pin at a register that does not exist."""
    found = re.search(r"-reference_pin \[get_pins \{([^}/]+)/", text)
    if not found:
        raise ValueError("no reference pin")
    return text.replace(found.group(1), "no_such_register", 1), f"reference register {found.group(1)} renamed"


def leave_out(text):
    return None, "left out"


FAULTS = {
    "setup": (f"odc_{SLOW}.lib", shift_arc("tx_in_valid", "setup", 0.1), [f"timing.{SLOW}"]),
    "hold": (f"odc_{FAST}.lib", shift_arc("reg_req", "hold", -0.05), [f"timing.{FAST}"]),
    "lef": ("odc.lef", move_pin, ["lef.layers", "lef.topmetal2"]),
    "spef": (f"odc_{SLOW}.spef", remove_net, [f"spef.{SLOW}"]),
    "sdc": ("odc_shift.sdc", rename_reference, ["sdc.shift"]),
    "missing": ("odc_shift.sdc", leave_out, ["files", "sdc.shift"]),
}


# ============================================================================
# Copies and runs
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check_arguments = [word for word in arguments.check if word != "--"]

    caught = 0
    for case, (name, fault, expected) in FAULTS.items():
        folder = arguments.work / case / "views"
        shutil.rmtree(folder.parent, ignore_errors=True)
        folder.mkdir(parents=True)
        for view in sorted(arguments.views.resolve().iterdir()):
            if view.is_file() and view.name not in (name, "manifest.txt"):
                (folder / view.name).symlink_to(view)
        text, what = fault((arguments.views / name).read_text())
        if text is not None:
            (folder / name).write_text(text)
        subprocess.run([sys.executable, str(ROOT / "scripts" / "view_manifest.py"), str(folder)],
                       check=True, capture_output=True)

        report = folder.parent / "check_views.rpt"
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_views.py"),
                                 "--views", str(folder), "--report", str(report),
                                 "--work", str(folder.parent / "work")] + check_arguments,
                                capture_output=True, text=True)
        lines = report.read_text().splitlines() if report.is_file() else []
        if not lines:
            print(f"{case:<8} no report: {result.stderr.strip()[-300:]}")
        failed = [line.split()[1] for line in lines if line.startswith("FAIL ")]
        missed = [item for item in expected if item not in failed]
        verdict = "caught" if result.returncode != 0 and not missed else "MISSED"
        caught += verdict == "caught"
        print(f"{case:<8} {name}: {what}")
        print(f"{'':<8} exit code {result.returncode}, failed: {', '.join(failed) or 'nothing'}, "
              f"expected: {', '.join(expected)} -> {verdict}")
        for line in lines:
            if line.startswith("FAIL ") and line.split()[1] in expected:
                print(f"{'':<8} {line}")
    print(f"BAD VIEWS {'CAUGHT' if caught == len(FAULTS) else 'MISSED'}: {caught} of {len(FAULTS)} faulty copies failed")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
