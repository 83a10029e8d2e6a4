#!/usr/bin/env python3
"""Supply pins and bump plan of one level"""

import argparse
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import read_macro  # noqa: E402

# Bump rule of the top's power grid (flow/hte/pdn.tcl)
# The feed points must agree with it: a bump stands every 50 um from (25, 25), VDD where the column and row
# add up to an even number, and feeds its net's straps within 8 um of its centre at three heights 6 um apart.
BUMP_PITCH = 50.0
BUMP_ORIGIN = 25.0
STRAP_REACH = 8.0
FEED_REACH = 6.0

STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def summarize_pins(pins, width, height):
    """Return lines that describe each supply net's pin shapes by layer."""
    lines = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, shapes in sorted(by_layer.items()):
            across = [s for s in shapes if s[2] - s[0] >= 0.9 * width]
            upward = [s for s in shapes if s[3] - s[1] >= 0.9 * height]
            text = f"  {name:4} {pin['use'].lower():7} {layer:4} {len(shapes):5} shapes"
            for straps, direction, along in ((across, "horizontal", 1), (upward, "vertical", 0)):
                if not straps:
                    continue
                centres = sorted({round((s[along] + s[along + 2]) / 2, 3) for s in straps})
                widths = sorted({round(s[along + 2] - s[along], 3) for s in straps})
                pitch = statistics.median(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0
                text += (f", {len(centres)} {direction} straps {'/'.join(map(str, widths))} um wide at "
                         f"{pitch:g} um pitch from {centres[0]:g} to {centres[-1]:g} um")
            if not across and not upward:
                text += ", none across the block (edge stubs)"
            lines.append(text)
    if not lines:
        sys.exit("power: no supply pins in the abstract")
    return lines


def read_straps(path, layer):
    """Return {net: [(x, y0, y1)]} of the vertical supply straps on one layer of a DEF, in um."""
    straps = {}
    scale = None
    net = None
    inside = False
    with open(path) as design:
        for line in design:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                match = STRIPE.search(line)
                if match and match.group(1) == layer:
                    x0, y0, x1, y1 = match.group(3, 4, 5, 6)
                    x1 = x0 if x1 == "*" else x1
                    if x0 == x1 and y1 != "*":
                        low, high = sorted((int(y0), int(y1)))
                        straps.setdefault(net, []).append((int(x0) / scale, low / scale, high / scale))
    if scale is None or not straps:
        sys.exit(f"power: no {layer} supply straps in {path}")
    return straps


def plan_bumps(sources, straps, width, height):
    """Match every feed point to its bump and strap, and return the bumps and the errors found."""
    bumps = {}
    column = 0
    while BUMP_ORIGIN + BUMP_PITCH * column < width:
        row = 0
        while BUMP_ORIGIN + BUMP_PITCH * row < height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps[(column, row)] = {"net": net, "x": BUMP_ORIGIN + BUMP_PITCH * column,
                                    "y": BUMP_ORIGIN + BUMP_PITCH * row, "feeds": 0}
            row += 1
        column += 1
    errors = []
    for net, points in sources.items():
        for layer, x, y in points:
            column = round((x - BUMP_ORIGIN) / BUMP_PITCH)
            row = round((y - BUMP_ORIGIN) / BUMP_PITCH)
            bump = bumps.get((column, row))
            if bump is None or abs(x - bump["x"]) > STRAP_REACH or abs(y - bump["y"]) > FEED_REACH:
                errors.append(f"{net} feed point ({x}, {y}) lies under no bump")
                continue
            if bump["net"] != net:
                errors.append(f"{net} feed point ({x}, {y}) lies under the {bump['net']} bump at "
                              f"({bump['x']:g}, {bump['y']:g})")
                continue
            if not any(abs(strap_x - x) < 0.001 and low <= y <= high for strap_x, low, high in straps.get(net, [])):
                errors.append(f"{net} feed point ({x}, {y}) is on no {layer} strap of {net}")
                continue
            bump["feeds"] += 1
    for bump in bumps.values():
        if bump["feeds"] == 0:
            errors.append(f"the {bump['net']} bump at ({bump['x']:g}, {bump['y']:g}) has no feed point")
    return bumps, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", help="final DEF, for the straps under the bumps")
    parser.add_argument("--sources", help="bump feed points of the sign-off configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef, args.level)
    lines = summarize_pins(pins, width, height)
    print(f"power: supply pins of {args.level} read from {args.lef}")

    with open(args.out, "w") as out:
        out.write(f"# {args.level} supply pins and bumps\n")
        out.write(f"# From {args.lef}" + (f", {args.design} and {args.sources}" if args.sources else "") + ".\n\n")
        out.write(f"Supply pins of the abstract ({width} x {height} um)\n")
        out.write("\n".join(lines) + "\n")
        if not args.sources:
            print(f"power: wrote {args.out}")
            return

        # Match the feed points to the bumps and straps
        with open(args.sources, "rb") as channel:
            power = tomllib.load(channel).get("power", {}).get("sources", {})
        if not power:
            sys.exit(f"power: no [power] sources in {args.sources}")
        layers = {point[0] for points in power.values() for point in points}
        if len(layers) != 1:
            sys.exit(f"power: the feed points of {args.sources} lie on {sorted(layers)}, not on one layer")
        layer = layers.pop()
        straps = read_straps(args.design, layer)
        print(f"power: {sum(len(s) for s in straps.values())} {layer} straps in {args.design}")
        bumps, errors = plan_bumps(power, straps, width, height)
        if errors:
            for error in errors[:20]:
                print(f"power: {error}")
            sys.exit(f"power: {len(errors)} mismatches between {args.sources} and the bump rule or the straps")

        out.write(f"\nStraps under the bumps ({layer})\n")
        for net in sorted(straps):
            xs = sorted(x for x, _, _ in straps[net])
            out.write(f"  {net}: {len(xs)} straps from x = {xs[0]:g} to {xs[-1]:g} um, "
                      f"y = {min(s[1] for s in straps[net]):g} to {max(s[2] for s in straps[net]):g} um\n")
        counts = {net: sum(1 for b in bumps.values() if b["net"] == net) for net in ("VDD", "VSS")}
        out.write(f"\nBumps ({len(bumps)}: {counts['VDD']} VDD, {counts['VSS']} VSS; {BUMP_PITCH:g} um pitch from "
                  f"({BUMP_ORIGIN:g}, {BUMP_ORIGIN:g}) um, VDD where column + row is even)\n")
        out.write(f"  {'column':>6} {'row':>3} {'x':>8} {'y':>6}  net  feed points\n")
        for (column, row), bump in sorted(bumps.items()):
            out.write(f"  {column:6} {row:3} {bump['x']:8.1f} {bump['y']:6.1f}  {bump['net']}  {bump['feeds']}\n")
    print(f"power: {len(bumps)} bumps, every feed point on its bump's strap; wrote {args.out}")


if __name__ == "__main__":
    main()
