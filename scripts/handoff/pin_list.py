#!/usr/bin/env python3
"""Pin list of one level"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import edge_of, read_macro  # noqa: E402

EDGES = ("north", "south", "west", "east")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_budgets(path):
    """Return ({clock: period}, {port: fields}) from the output of sdc_budgets.tcl."""
    clocks = {}
    ports = {}
    with open(path) as budgets:
        for number, line in enumerate(budgets, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 4:
                clocks[fields[1]] = {"period": fields[2], "port": fields[3]}
            elif fields[0] == "port" and len(fields) == 8:
                name, kind, clock, largest, smallest, case, exceptions = fields[1:]
                ports[name] = {"kind": kind, "clock": clock, "max": largest, "min": smallest, "case": case,
                               "exceptions": exceptions}
            else:
                sys.exit(f"{path}:{number}: cannot read this line: {line.strip()}")
    return clocks, ports


def run_budgets(sdc, port_file, out):
    print(f"pins: budgets of {sdc}")
    with open(out, "w") as channel:
        result = subprocess.run(["tclsh", "scripts/handoff/sdc_budgets.tcl", sdc, port_file], stdout=channel,
                                stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"pins: the budgets of {sdc} could not be read: {result.stderr.strip()}")
    return read_budgets(out)


def describe(port, clocks, budgets, mode):
    """Return the budget text of a port in one mode, or None when it has none."""
    fields = budgets.get(port)
    clocked = [name for name, clock in clocks.items() if clock["port"] == port]
    if clocked:
        return f"clock {clocked[0]}, {clocks[clocked[0]]['period']} ps"
    if fields is None:
        return None
    if fields["case"]:
        return f"held at {fields['case']}"
    if not fields["max"]:
        return None
    return f"{fields['max']}/{fields['min']} ps {fields['clock']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--arrivals", nargs="*", default=[], help="files CORNER.arrival of the level's registers")
    parser.add_argument("--work", required=True, help="folder for the port list and the budgets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef, args.level)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"pins: {len(signals)} signal pins of {args.level} in {args.lef}, {width} x {height} um")

    # Read the budgets of both modes
    port_file = os.path.join(args.work, f"{args.level}_ports.txt")
    with open(port_file, "w") as channel:
        for name, pin in signals.items():
            channel.write(f"{name} {pin['direction']}\n")
    modes = {}
    for mode, sdc in (("func", args.sdc_func), ("shift", args.sdc_shift)):
        modes[mode] = run_budgets(sdc, port_file, os.path.join(args.work, f"{args.level}_budgets_{mode}.txt"))

    # Place every pin on its edge
    rows = []
    errors = []
    for name, pin in signals.items():
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge is None:
            errors.append(f"pin {name} is on no edge of the block")
            continue
        layer, x0, y0, x1, y1 = shape
        texts = {mode: describe(name, *modes[mode], mode) for mode in modes}
        for mode, text in texts.items():
            if text is None:
                errors.append(f"pin {name} has no budget in {mode} mode")
        exceptions = modes["func"][1].get(name, {}).get("exceptions", "")
        along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        rows.append((EDGES.index(edge), along, name, pin["direction"].lower(), edge, (x0 + x1) / 2, (y0 + y1) / 2,
                     layer, texts["func"], texts["shift"], exceptions))
    if errors:
        for error in errors[:20]:
            print(f"pins: {error}")
        sys.exit(f"pins: {len(errors)} pins without an edge or a budget")
    rows.sort(key=lambda row: (row[0], row[1], natural(row[2])))

    # Write the list
    arrivals = []
    for path in args.arrivals:
        corner = os.path.basename(path).rsplit("_", 1)[-1].split(".")[0]
        with open(path) as channel:
            arrivals.append(f"{channel.read().strip()} ps at {corner.upper()}")
    with open(args.out, "w") as out:
        out.write(f"# {args.level} pins\n")
        out.write(f"# From {args.lef} ({width} x {height} um), with the budgets of {args.sdc_func} and "
                  f"{args.sdc_shift}.\n")
        out.write("# A budget is max/min external delay against the clock named, input delay for an input and output\n")
        out.write("# delay for an output. Positions are the pin centres in um from the lower left corner.\n")
        if arrivals:
            out.write(f"# Registers' mean clock arrival behind the clock pin: {', '.join(arrivals)}.\n")
        out.write("\n")
        out.write(f"{'edge':6} {'pins':>5}  layers\n")
        for index, edge in enumerate(EDGES):
            on_edge = [row for row in rows if row[0] == index]
            layers = sorted({row[7] for row in on_edge})
            out.write(f"{edge:6} {len(on_edge):5}  {' '.join(layers)}\n")
        out.write("\n")
        out.write(f"{'port':18} {'dir':6} {'edge':6} {'x':>10} {'y':>9} {'layer':5}  {'func':22} {'shift':22} exceptions in func\n")
        for row in rows:
            _, _, name, direction, edge, x, y, layer, func, shift, exceptions = row
            out.write(f"{name:18} {direction:6} {edge:6} {x:10.3f} {y:9.3f} {layer:5}  {func:22} {shift:22} "
                      f"{exceptions}\n".rstrip() + "\n")
    print(f"pins: wrote {args.out}, {len(rows)} pins")


if __name__ == "__main__":
    main()
