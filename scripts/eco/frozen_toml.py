#!/usr/bin/env python3
"""Frozen table of the ECO'd top's sign-off"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="cells that the edit removed, one a line with its master")
    parser.add_argument("output")
    args = parser.parse_args()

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

    lines = [
        "# Frozen start of the retry-timer ECO, written by scripts/eco/frozen_toml.py from the edit's list of",
        "# removed cells; make eco-final writes it again when the list changes.",
        "[frozen]",
        'start = "build/hte/6_final.def"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
        '  "u_learn.u_cam.prescaler*", "u_learn.u_cam.scale*", "u_learn.u_cam.timeout_scale*", "u_regs.scale_q*",',
        '  "eco_clock_leaf_*",',
    ]
    for start in range(0, len(removed), 6):
        lines.append("  " + ", ".join(quoted(name) for name in removed[start:start + 6]) + ",")
    lines.append("]")
    lines.append(
        'reason = "The 87 new registers of the '
        'tick scale and the prescaler hang on clock leaf buffers of their own (eco_clock_leaf_*), siblings of '
        'the west block\'s register leaves. The other names are the cells of release 1.0 that only the changed '
        f'registers read, removed with the cones that replace them ({len(removed)} cells)."')
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen: {len(removed)} removed cells listed in {args.output}")


if __name__ == "__main__":
    main()
