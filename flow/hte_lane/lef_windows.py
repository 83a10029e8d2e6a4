#!/usr/bin/env python3
# Pin windows in the lane abstract
#
# The abstract covers each routing layer of the lane with one obstruction, from its edge inwards and over the
# signal pins too. The router then finds no legal way onto an edge pin, and at the top it shorted 5,264 wires
# against that cover. This cuts a window out of the cover on the pin's layer, wide enough for the wide-metal
# spacing that the cover asks for, from the outside of the cover to just past the pin's inner end. The lane's
# layout itself is unchanged: only the router's view of it opens at the pins.

import re
import sys

SPACING = 0.072
INNER = 0.072


def parse_rects(text):
    return [tuple(float(value) for value in rect)
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", text)]


def subtract(cover, windows):
    x1, y1, x2, y2 = cover
    inside = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in windows
              if a < x2 and c > x1 and b < y2 and d > y1]
    xs = sorted({x1, x2, *[w[0] for w in inside], *[w[2] for w in inside]})
    ys = sorted({y1, y2, *[w[1] for w in inside], *[w[3] for w in inside]})
    rows = []
    for bottom, top in zip(ys, ys[1:]):
        spans = []
        for left, right in zip(xs, xs[1:]):
            cut = any(w[0] <= left and right <= w[2] and w[1] <= bottom and top <= w[3] for w in inside)
            if cut:
                continue
            if spans and abs(spans[-1][1] - left) < 1e-9:
                spans[-1][1] = right
            else:
                spans.append([left, right])
        rows.append((bottom, top, [tuple(span) for span in spans]))

    # Merge rows with the same spans
    merged = []
    for bottom, top, spans in rows:
        if merged and merged[-1][2] == spans and abs(merged[-1][1] - bottom) < 1e-9:
            merged[-1][1] = top
        else:
            merged.append([bottom, top, spans])
    return [(left, bottom, right, top) for bottom, top, spans in merged for left, right in spans]


def main(source, target, layers):
    text = open(source).read()
    macro = re.search(r"MACRO (\S+)", text).group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())

    # Collect the signal pins' shapes
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if not re.search(r"USE SIGNAL", body):
            continue
        for layer, shapes in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in parse_rects(shapes):
                pins.setdefault(layer, []).append((name, rect))
    if not any(layer in pins for layer in layers):
        sys.exit(f"lef_windows: no signal pin on {', '.join(layers)} in {source}")

    # Find the cover of each layer
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obs:
        sys.exit(f"lef_windows: no OBS section in {source}")
    blocks = re.findall(r"(    LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n?)+))", obs.group(1))
    covers = {layer: parse_rects(rects) for _, layer, rects in blocks}

    # Open a window at each edge pin
    opened = 0
    body = obs.group(1)
    for whole, layer, rects in blocks:
        if layer not in layers:
            continue
        windows = []
        for name, (x1, y1, x2, y2) in pins.get(layer, []):
            bottom = min(rect[1] for rect in covers[layer])
            top = max(rect[3] for rect in covers[layer])
            if y1 <= 0.0:
                windows.append((x1 - SPACING, bottom, x2 + SPACING, y2 + INNER))
            elif y2 >= height:
                windows.append((x1 - SPACING, y1 - INNER, x2 + SPACING, top))
            else:
                sys.exit(f"lef_windows: pin {name} on {layer} at ({x1}, {y1}) is on neither the south nor the north edge")
        pieces = [piece for cover in covers[layer] for piece in subtract(cover, windows)]
        for name, (x1, y1, x2, y2) in pins.get(layer, []):
            for a, b, c, d in pieces:
                if a < x2 and c > x1 and b < y2 and d > y1:
                    sys.exit(f"lef_windows: pin {name} on {layer} still lies under the cover")
        lines = "".join(f"     RECT  {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;\n" for a, b, c, d in pieces)
        body = body.replace(whole, f"    LAYER {layer} ;\n{lines}", 1)
        opened += len(windows)
        print(f"lef_windows: {macro} {layer}: {len(windows)} pin windows, cover in {len(pieces)} rectangles")

    with open(target, "w") as out:
        out.write(text.replace(obs.group(1), body, 1))
    print(f"lef_windows: wrote {target} ({opened} windows)")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: lef_windows.py SOURCE.lef TARGET.lef LAYER...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
