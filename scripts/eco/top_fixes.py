#!/usr/bin/env python3
"""Write the top's ECO list from a sign-off run.

Usage: top_fixes.py RUN_FOLDER RUN_NAME OUT.tcl [PORT_MARGIN_NS]

Reads the sign-off run's timing tables (RUN_FOLDER/timing/MODE/CORNER/sta.tsv) and slew reports
(RUN_FOLDER/timing/MODE/CORNER/max_slew.rpt). Each endpoint that misses hold goes into eco_hold with its
worst slack in ns, for a hold cell before it, and each pin over its slew limit into eco_slew with its worst
slew in ns, for a stronger driver of its net.

With PORT_MARGIN_NS, an endpoint whose hold path starts at an input port also goes into eco_hold when its
slack is under that margin, if its worst setup slack over the run's tables leaves room for the hold cell
(SETUP_ROOM_NS); where the room is less than that but at least SMALL_ROOM_NS, it goes into eco_hold_small,
for a buffer that gives less hold for less setup. The input budgets count from the mean clock arrival of the registers: sign-off times the
top through the lane's views and takes the mean over the top's registers, flat timing over every register,
and the two differ by a few ps on these paths. The list is written as Tcl for flow/hte/eco.tcl and keeps the
entries of the list it replaces, since a run on the mended layout no longer shows the misses that they
mend. Exits non-zero if a table or report is missing or a line can't be read.
"""
import glob
import os
import re
import sys


# Setup slack that an endpoint needs for a hold cell listed by the margin: on the 158 endpoints of the
# first ECO of top-route-o (top-eco-c) the HB1xp67 took 31 ps of setup at SS (median) and gave 12 ps of
# hold at FF.
SETUP_ROOM_NS = 0.035

# Setup slack that an endpoint needs for the small hold step (BUFx2 in SLVT): in a chain of one at 1.5 fF,
# 20 ps at SS against 40 for the HB1xp67, and 12 ps at FF against 21. Five reply inputs of top-eco-d, with
# 27 to 35 ps of setup at SS, missed hold at FF in flat timing by up to 7.0 ps.
SMALL_ROOM_NS = 0.025


def read_hold(run, margin):
    tables = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit(f"top_fixes: no timing table under {run}/timing")
    misses = {}
    near = {}
    setup = {}
    for table in tables:
        rows = 0
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "max", "setup"]:
                    if len(fields) != 7:
                        sys.exit(f"top_fixes: can't read {table}: {line.strip()}")
                    setup[fields[5]] = min(float(fields[4]), setup.get(fields[5], float("inf")))
                    continue
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) != 7:
                    sys.exit(f"top_fixes: can't read {table}: {line.strip()}")
                rows += 1
                slack, endpoint, start = float(fields[4]), fields[5], fields[6]
                if slack < 0:
                    misses[endpoint] = min(slack, misses.get(endpoint, 0.0))
                elif slack < margin and "/" not in start:
                    near[endpoint] = min(slack, near.get(endpoint, margin))
        if rows == 0:
            sys.exit(f"top_fixes: {table} has no hold slack rows")
    if margin > 0 and not setup:
        sys.exit(f"top_fixes: no setup slack rows under {run}/timing for the port margin")
    tight = 0
    small = {}
    for endpoint, slack in near.items():
        if endpoint in misses:
            continue
        room = setup.get(endpoint, -1.0)
        if room >= SETUP_ROOM_NS:
            misses[endpoint] = slack
        elif room >= SMALL_ROOM_NS:
            small[endpoint] = slack
        else:
            tight += 1
    if margin > 0:
        print(f"top_fixes: {len(near)} port endpoints under the margin of {margin * 1000:.1f} ps, {len(small)} of them for the small"
              f" hold step, {tight} left for want of setup room or a setup row")
    return tables, misses, small


def read_slew(run, tables):
    over = {}
    for table in tables:
        report = os.path.join(os.path.dirname(table), "max_slew.rpt")
        if not os.path.exists(report):
            sys.exit(f"top_fixes: no slew report {report}")
        with open(report) as handle:
            for line in handle:
                if "VIOLATED" not in line:
                    continue
                match = re.match(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$", line.strip())
                if not match:
                    sys.exit(f"top_fixes: can't read {report}: {line.strip()}")
                pin, slew = match.group(1), float(match.group(3))
                over[pin] = max(slew, over.get(pin, 0.0))
    return over


def keep(out, name, entries):
    """Entries of the list before, in the Tcl list called name."""
    kept = 0
    if not os.path.exists(out):
        return kept
    inside = False
    with open(out) as handle:
        for line in handle:
            if line.startswith(f"set {name} {{"):
                inside = True
            elif line.startswith("}"):
                inside = False
            elif inside and line.startswith("  {"):
                pin, value = line.strip()[1:].rsplit("} ", 1)
                if pin not in entries:
                    entries[pin] = float(value)
                    kept += 1
    return kept


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    run, name, out = sys.argv[1:4]
    try:
        margin = float(sys.argv[4]) if len(sys.argv) == 5 else 0.0
    except ValueError:
        sys.exit(f"top_fixes: can't read the port margin {sys.argv[4]}")
    if margin < 0:
        sys.exit(f"top_fixes: the port margin {sys.argv[4]} is negative")
    tables, hold, small = read_hold(run, margin)
    slew = read_slew(run, tables)
    kept = keep(out, "eco_hold", hold) + keep(out, "eco_hold_small", small) + keep(out, "eco_slew", slew)
    # An endpoint that the run lists for a hold cell takes that in place of the small step.
    for pin in list(small):
        if pin in hold:
            del small[pin]
    lines = [
        f"# Generated by scripts/eco/top_fixes.py, last from the sign-off run {name} with a port margin of"
        f" {margin * 1000:.1f} ps; do not edit.",
        "# Endpoints that miss hold, or that start at an input port and lie under the port margin, with their worst",
        "# slack in ns, each for a hold cell before it.",
        "set eco_hold {",
    ]
    lines += [f"  {{{pin}}} {hold[pin]:.6f}" for pin in sorted(hold)]
    lines += ["}", "# Endpoints that start at an input port and lie under the port margin, with too little setup slack for a",
              "# hold cell but enough for the small hold step, with their worst hold slack in ns.", "set eco_hold_small {"]
    lines += [f"  {{{pin}}} {small[pin]:.6f}" for pin in sorted(small)]
    lines += ["}", "# Pins over their slew limit, with their worst slew in ns, each for a stronger driver of its net.", "set eco_slew {"]
    lines += [f"  {{{pin}}} {slew[pin]:.6f}" for pin in sorted(slew)]
    lines.append("}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top_fixes: {len(hold)} hold endpoints, {len(small)} for the small hold step and {len(slew)} slew pins, {kept} of them kept from the list before, into {out}")


if __name__ == "__main__":
    main()
