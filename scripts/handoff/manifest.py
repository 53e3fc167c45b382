#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import sys
from pathlib import Path


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="write the manifest of the hand-off folder")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--file", nargs=2, action="append", required=True, metavar=("PATH", "SOURCE"),
                        help="a view, relative to the folder, and where it came from")
    parser.add_argument("--note", action="append", default=[], help="a line for the notes")
    args = parser.parse_args()

    folder = Path(args.folder)
    rows = []
    for name, source in args.file:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: FAIL {path} is missing or empty")
            sys.exit(1)
        rows.append((name, str(path.stat().st_size), md5(path), source))
        print(f"manifest: {name} {rows[-1][1]} bytes md5 {rows[-1][2]}")

    # Every file of the folder is listed, apart from the logs and the manifest
    listed = {name for name, *_ in rows}
    present = {str(path.relative_to(folder)) for path in folder.rglob("*")
               if path.is_file() and path.parts[len(folder.parts)] != "logs" and path.name != "MANIFEST.txt"}
    if present - listed:
        print(f"manifest: FAIL files not in the manifest: {' '.join(sorted(present - listed))}")
        sys.exit(1)

    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "md5", "source")]) for column in range(3)]
    with open(folder / "MANIFEST.txt", "w") as handle:
        handle.write("# Hand-off views of ecr_router, written by scripts/handoff/manifest.py\n")
        handle.write(f"{'file':<{widths[0]}}  {'bytes':>{widths[1]}}  {'md5':<{widths[2]}}  source\n")
        for name, size, digest, source in rows:
            handle.write(f"{name:<{widths[0]}}  {size:>{widths[1]}}  {digest:<{widths[2]}}  {source}\n")
        if args.note:
            handle.write("\nNotes\n")
            for note in args.note:
                handle.write(f"- {note}\n")
    print(f"manifest: {len(rows)} files in {folder / 'MANIFEST.txt'}")


if __name__ == "__main__":
    main()
