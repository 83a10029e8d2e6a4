#!/usr/bin/env python3
"""Files against a hand-off manifest"""

import argparse
import hashlib
import re
import sys

ROW = re.compile(r"^\s*(\d+)\s+([0-9a-f]{64})\s+(\S.*?)\s*$")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    rows = {}
    with open(path) as manifest:
        for line in manifest:
            match = ROW.match(line)
            if match:
                rows[match.group(3)] = match.group(2)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", help="hand-off manifest, such as runs/handoff_manifest.txt")
    parser.add_argument("pairs", nargs="+", metavar="ROW=FILE",
                        help="a manifest row and the file whose digest must equal it")
    args = parser.parse_args()

    # Read the recorded digests
    try:
        rows = read_manifest(args.manifest)
    except OSError as error:
        print(f"cannot read {args.manifest}: {error.strerror}")
        print("DIGESTS FAIL")
        sys.exit(1)
    if not rows:
        print(f"no digest rows in {args.manifest}")
        print("DIGESTS FAIL")
        sys.exit(1)
    print(f"digests: {len(rows)} rows in {args.manifest}")

    # Compare each file with its row
    misses = []
    for pair in args.pairs:
        row, separator, path = pair.partition("=")
        if not separator or not row or not path:
            print(f"  cannot read the pair '{pair}', which must be ROW=FILE")
            misses.append(pair)
            continue
        recorded = rows.get(row)
        try:
            found = digest(path)
        except OSError as error:
            found = None
            reason = f"cannot read {path}: {error.strerror}"
        if recorded is None:
            print(f"  MISSING  {row:28} no such row in the manifest, {path} is {found or 'unreadable'}")
            misses.append(row)
        elif found is None:
            print(f"  MISSING  {row:28} {reason}")
            misses.append(row)
        elif found != recorded:
            print(f"  DIFFERS  {row:28} {path} is {found}, the manifest holds {recorded}")
            misses.append(row)
        else:
            print(f"  same     {row:28} {path} {found}")

    if misses:
        print(f"DIGESTS FAIL: {len(misses)} of {len(args.pairs)} files differ from {args.manifest} or cannot be compared: "
              + ", ".join(misses))
        sys.exit(1)
    print(f"DIGESTS PASS: {len(args.pairs)} files as in {args.manifest}")


if __name__ == "__main__":
    main()
