#!/usr/bin/env python3
"""Release 1.1's routed databases"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True, help="the recorded checksums, one 'md5  name' a line")
    parser.add_argument("files", nargs="+", help="NAME=FILE of each rebuilt database")
    args = parser.parse_args()

    recorded = {}
    for line in Path(args.sums).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            digest, level = line.split()
            recorded[level] = digest

    # Compare each rebuilt file with release 1.1's
    failed = 0
    for pair in args.files:
        level, path = pair.split("=", 1)
        if level not in recorded:
            print(f"start_check: {level}: no checksum recorded")
            failed += 1
            continue
        if not Path(path).is_file():
            print(f"start_check: {level}: no file at {path}")
            failed += 1
            continue
        digest = hashlib.md5(Path(path).read_bytes()).hexdigest()
        if digest == recorded[level]:
            print(f"start_check: {level}: {digest} is release 1.1's")
        else:
            print(f"start_check: {level}: {path} is not release 1.1's "
                  f"(md5 {digest}, release 1.1 {recorded[level]}); the fix needs release 1.1's start, so it stops here")
            failed += 1

    if failed:
        print(f"start_check: FAIL, {failed} of {len(args.files)} files")
        return 1
    print("start_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
