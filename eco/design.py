#!/usr/bin/env python3
"""Design description of the patched sources"""

import argparse
import json
import sys
from pathlib import Path

# Folders whose files the patch may change; the rest stay at the project root
COPIED = ("rtl/", "model/", "tb/", "tests/")


def relocate(path, copy):
    if any(path.startswith(folder) for folder in COPIED):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="the copy's folder, from the project root")
    parser.add_argument("--in", dest="source", required=True, help="the patched copy's design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.source).read_text())

    # Point every source file of the design and its bench into the copy
    moved = 0
    for section in (design, design["bench"]):
        for key in ("files", "inc"):
            section[key] = [relocate(path, args.copy) for path in section.get(key, [])]
            moved += len(section[key])
    design["model"] = relocate(design["model"], args.copy)

    # Every file must exist in the copy
    missing = [path for path in design["files"] + design["bench"]["files"] if not Path(path).exists()]
    if missing:
        print(f"design.py: missing in the copy: {', '.join(missing)}", file=sys.stderr)
        return 1

    Path(args.out).write_text(json.dumps(design, indent=1) + "\n")
    print(f"design.py: {moved} paths into {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
