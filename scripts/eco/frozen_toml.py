#!/usr/bin/env python3
"""Frozen table of an ECO'd level's sign-off"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["hte", "hte_lane"])
    parser.add_argument("registers", help="the ECO's register list, whose new registers are excepted")
    parser.add_argument("removed", help="cells that the edit removed, one a line with its master")
    parser.add_argument("output")
    args = parser.parse_args()

    # read the new registers and the removed cells
    new = []
    with open(args.registers) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "new":
                new.append(fields[1].split("[")[0] + "*")
    if not new:
        sys.exit(f"error: {args.registers} lists no new register")
    removed = []
    with open(args.removed) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            removed.append(line.split()[0])
    if not removed:
        sys.exit(f"error: {args.removed} lists no cell")

    def quoted(name):
        return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'

    # write the table
    start = "build/hte/6_final.def" if args.level == "hte" else "build/hte_lane/6_final.def"
    lines = [
        f"# Frozen start of the {args.level} ECO, written by scripts/eco/frozen_toml.py from the register list and the",
        "# edit's list of removed cells; the ECO's final stage writes it again when either changes.",
        "[frozen]",
        f'start = "{start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
        "  " + ", ".join(quoted(name) for name in new) + ",",
        '  "eco_clock_leaf_*",',
    ]
    if args.level == "hte":
        lines.append('  "eco_clock_branch",')
    for first in range(0, len(removed), 6):
        lines.append("  " + ", ".join(quoted(name) for name in removed[first:first + 6]) + ",")
    lines.append("]")
    if args.level == "hte":
        hung = ("hang on clock leaf buffers of their own (eco_clock_leaf_*) under a branch buffer of their own "
                "(eco_clock_branch) on the ungated clock tree that feeds the clock gates")
    else:
        hung = ("hang on clock leaf buffers of their own (eco_clock_leaf_*), siblings of the leaves that clock "
                "the changed registers")
    lines.append(
        f'reason = "The new registers ({", ".join(new)}) {hung}. The other names are '
        'the cells of release 1.0 that only the changed registers read, removed with the cones that replace '
        f'them ({len(removed)} cells)."')
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen: {len(new)} new register names and {len(removed)} removed cells listed in {args.output}")


if __name__ == "__main__":
    main()
