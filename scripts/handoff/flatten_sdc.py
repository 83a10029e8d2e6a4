#!/usr/bin/env python3
"""Constraints of one mode in one file"""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def flatten(path, out, stack):
    """Write a constraint file with every project file it sources in its place."""
    if path in stack:
        sys.exit(f"sdc: {path} sources itself through {' and '.join(stack)}")
    if not os.path.isfile(path):
        sys.exit(f"sdc: cannot read {path}" + (f", sourced by {stack[-1]}" if stack else ""))
    count = 1
    with open(path) as sdc:
        for line in sdc:
            match = SOURCE.match(line)
            if match and not os.path.isabs(match.group(1)):
                out.write(f"# begin {match.group(1)}\n")
                count += flatten(match.group(1), out, stack + [path])
                out.write(f"# end {match.group(1)}\n")
            else:
                out.write(line)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the mode's constraint file, from the repository root")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as out:
        out.write(f"# {args.title}\n")
        out.write(f"# Flattened from {args.sdc} and the files it sources. Helpers from outside the repository are\n")
        out.write("# still sourced by their own path.\n\n")
        count = flatten(args.sdc, out, [])
    print(f"sdc: wrote {args.out} from {count} files")


if __name__ == "__main__":
    main()
