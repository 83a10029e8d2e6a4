#!/usr/bin/env python3
# Abutted lane ports
#
# Usage: abutted_ports.py TOP_DEF LANE_LEF LANE_NETLIST
#
# The top's request and result ports stand on the lanes' pins: each port's shape overlaps its lane pin, and
# the net holds nothing else, so it has no wire and no cell of the top. This confirms, for every such net,
# that the two shapes overlap on one layer and that the lane meets its own port with a buffer, so that the
# buffer which the top would need at the port stands inside the lane. Any top net that joins a port to a lane
# pin without meeting these fails.

import re
import sys

BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(message)
    print("ABUTTED PORTS FAIL")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(top_def, lane_lef, lane_netlist):
    design = read(top_def)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))

    # Place the lanes
    lanes = {}
    for name, x, y, orient in re.findall(r"^\s*- (\S+) hte_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                                         section(design, "COMPONENTS", top_def), re.M):
        if orient != "N":
            fail(f"lane {name} is placed {orient}; only N is handled")
        lanes[name] = (int(x) / units, int(y) / units)
    if not lanes:
        fail(f"no hte_lane instance in {top_def}")

    # Read the lane pins
    abstract = read(lane_lef)
    lane_pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", abstract, re.S):
        if "USE SIGNAL" not in body:
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                lane_pins.setdefault(name, []).append((layer, tuple(map(float, rect))))
    if not lane_pins:
        fail(f"no signal pin in {lane_lef}")

    # Read the top's port shapes
    ports = {}
    for name, layer, x1, y1, x2, y2, x, y in re.findall(
            r"^    - (\S+) \+ NET \S+ .*?\n\s+\+ PORT\n\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n"
            r"\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", section(design, "PINS", top_def), re.M):
        ports[name] = (layer, ((int(x) + int(x1)) / units, (int(y) + int(y1)) / units,
                               (int(x) + int(x2)) / units, (int(y) + int(y2)) / units))

    # Find the nets that join a port to a lane pin alone
    nets = section(design, "NETS", top_def)
    abutted = []
    for body in re.findall(r"^\s*- .*?;$", nets, re.S | re.M):
        connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        port_names = [pin for inst, pin in connections if inst == "PIN"]
        lane_ends = [(inst, pin) for inst, pin in connections if inst in lanes]
        others = [(inst, pin) for inst, pin in connections if inst != "PIN" and inst not in lanes]
        if port_names and lane_ends and not others:
            if len(port_names) != 1 or len(lane_ends) != 1:
                fail(f"net {body.split()[1]} joins {len(port_names)} ports and {len(lane_ends)} lane pins")
            abutted.append((port_names[0], lane_ends[0]))
    if not abutted:
        fail(f"no net of {top_def} joins a port to a lane pin alone")

    # Find the lane's own port buffers
    netlist = read(lane_netlist)
    buffered = set()
    for master, pins in re.findall(r"^\s*(\w+) \S+ \((.*?)\);", netlist, re.S | re.M):
        if BUFFERS.match(master):
            for net in re.findall(r"\.\w+\(([^()]+)\)", pins):
                buffered.add(net.strip().lstrip("\\").strip())
    readers = {}
    for master, pins in re.findall(r"^\s*(\w+) \S+ \((.*?)\);", netlist, re.S | re.M):
        for net in re.findall(r"\.\w+\(([^()]+)\)", pins):
            readers.setdefault(net.strip().lstrip("\\").strip(), set()).add(master)

    # Check each abutted port
    problems = []
    for port, (lane, pin) in abutted:
        if port not in ports:
            problems.append(f"{port}: no placed shape")
            continue
        layer, shape = ports[port]
        x, y = lanes[lane]
        shapes = [(pin_layer, (a + x, b + y, c + x, d + y)) for pin_layer, (a, b, c, d) in lane_pins.get(pin, [])]
        if not any(pin_layer == layer and overlap(shape, lane_shape) for pin_layer, lane_shape in shapes):
            problems.append(f"{port}: its {layer} shape does not overlap {lane}/{pin}")
        masters = readers.get(pin, set())
        if not masters or any(not BUFFERS.match(master) for master in masters):
            problems.append(f"{port}: the lane meets {pin} with {', '.join(sorted(masters)) or 'nothing'}, not a buffer alone")
    print(f"abutted ports: {len(abutted)} ports joined to a lane pin with no wire or cell of the top, "
          f"{len(lanes)} lanes, {len(problems)} problems")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} abutted ports fail")
    print("ABUTTED PORTS PASS")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: abutted_ports.py TOP_DEF LANE_LEF LANE_NETLIST")
    main(*sys.argv[1:])
