#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(L|R|SL))\s+(\\\S+|\w+)\s*\(", re.M)
LANE = re.compile(r"^\s*hte_lane\s+(\\\S+|\w+)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp")


def stop(reason):
    print(f"VT SHARE FAIL: {reason}")
    sys.exit(1)


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    flavours = Counter()
    physical = 0
    for master, flavour, _ in CELL.findall(text):
        if master.startswith(PHYSICAL):
            physical += 1
        else:
            flavours[flavour] += 1
    if sum(flavours.values()) == 0:
        stop(f"no standard cells found in {path}")
    lanes = len(LANE.findall(text))
    return flavours, physical, lanes


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def line(name, flavours, physical):
    total = sum(flavours.values())
    return (f"{name:<22} {total:>8,} cells  LVT {flavours['L']:>7,}  RVT {flavours['R']:>7,}  "
            f"SLVT {flavours['SL']:>7,}  {share(flavours):5.1f}%  ({physical:,} tap and filler cells not counted)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args()

    # Count each level
    lane, lane_physical, _ = count(arguments.lane)
    top, top_physical, instances = count(arguments.top)
    if instances != arguments.lanes:
        stop(f"{arguments.top} instantiates {instances} lanes, {arguments.lanes} expected")
    print(line(f"hte_lane ({arguments.lane})", lane, lane_physical))
    print(line(f"hte own ({arguments.top})", top, top_physical))

    # Add the lanes to the top
    design = top + Counter({flavour: number * instances for flavour, number in lane.items()})
    print(line(f"whole design (top + {instances} lanes)", design, top_physical + instances * lane_physical))

    # Judge every level against the limit
    missed = [name for name, flavours in (("hte_lane", lane), ("hte own", top), ("whole design", design))
              if share(flavours) > LIMIT_PCT]
    verdict = "FAIL" if missed else "PASS"
    print(f"VT SHARE {verdict}: SLVT lane {share(lane):.1f}%, top {share(top):.1f}%, whole design {share(design):.1f}% "
          f"(limit {LIMIT_PCT:.0f}%)" + (f", over the limit: {', '.join(missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
