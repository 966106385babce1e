#!/usr/bin/env python3
# ============================================================================
# view_manifest.py : size and digest of every hand-off view
# ============================================================================
"""Usage: view_manifest.py VIEW_DIR

Writes VIEW_DIR/manifest.txt with one line per file of the folder, sorted by
name: the file, its size in bytes and its SHA-256 digest.
"""

import hashlib
import sys
from pathlib import Path

MANIFEST = "manifest.txt"


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(chunk)
    return hashed.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != MANIFEST)
    if not files:
        sys.exit(f"no view in {folder}")
    width = max(len(path.name) for path in files)
    lines = [f"# {MANIFEST} : hand-off views of odc, written by scripts/view_manifest.py",
             f"# {'file':<{width - 2}} {'bytes':>10}  sha256"]
    for path in files:
        lines.append(f"{path.name:<{width}} {path.stat().st_size:>10}  {digest(path)}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"{MANIFEST}: {len(files)} views")


if __name__ == "__main__":
    main()
