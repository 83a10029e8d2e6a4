#!/usr/bin/env python3
"""Scan report of one level"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_list import read_budgets  # noqa: E402

HEADER = re.compile(
    r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) edge (\S+) length (\d+) inversions (\d+)$")


def read_chains(path):
    """Return the chains of a chain report in file order, each with its flops from scan_in."""
    chains = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = HEADER.match(line)
            if match:
                if current is not None:
                    sys.exit(f"{path}:{number}: chain {current['index']} has no end line")
                index, port_in, port_out, clock, edge, length, inversions = match.groups()
                if port_in != port_out:
                    sys.exit(f"{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                current = {"index": int(index), "port": int(port_in), "clock": clock, "edge": edge,
                           "length": int(length), "inversions": int(inversions), "flops": []}
            elif line == "end":
                if current is None:
                    sys.exit(f"{path}:{number}: end without a chain")
                chains.append(current)
                current = None
            elif current is not None:
                current["flops"].append(line)
            else:
                sys.exit(f"{path}:{number}: cannot read this line: {line}")
    if current is not None:
        sys.exit(f"{path}: chain {current['index']} has no end line")
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--lane-chains", help="chain report of the lane, for the lane chains under the top")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--lane-port-base", type=int, default=16)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--budgets-shift", required=True, help="budgets of the shift constraints")
    parser.add_argument("--budgets-func", required=True, help="budgets of the functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the chains
    chains = read_chains(args.chains)
    for chain in chains:
        chain["owner"] = args.level
        chain["prefix"] = ""
    print(f"scan: {len(chains)} chains of {args.level} in {args.chains}")
    if args.lane_chains:
        lane_chains = read_chains(args.lane_chains)
        print(f"scan: {len(lane_chains)} chains of each lane in {args.lane_chains}")
        for lane in range(args.lanes):
            for chain in lane_chains:
                port = args.lane_port_base + len(lane_chains) * lane + chain["port"]
                chains.append(dict(chain, index=port, port=port, owner=f"u_lane{lane} chain {chain['index']}",
                                   prefix=f"u_lane{lane}/"))
    chains.sort(key=lambda chain: chain["port"])

    # Check the chains against the ports
    clocks, shift = read_budgets(args.budgets_shift)
    _, func = read_budgets(args.budgets_func)
    inputs = sorted(int(name[8:-1]) for name in shift if name.startswith("scan_in["))
    outputs = sorted(int(name[9:-1]) for name in shift if name.startswith("scan_out["))
    ports = [chain["port"] for chain in chains]
    if inputs != ports or outputs != ports:
        sys.exit(f"scan: the chains use ports {ports[0]} to {ports[-1]} ({len(ports)}), the level has "
                 f"{len(inputs)} scan_in and {len(outputs)} scan_out pins")
    if shift.get("scan_en", {}).get("case") != "1" or func.get("scan_en", {}).get("case") != "0":
        sys.exit("scan: scan_en is not held at 1 in shift mode and 0 in functional mode")
    for chain in chains:
        budget = shift[f"scan_in[{chain['port']}]"]
        if budget["clock"] != chain["clock"]:
            sys.exit(f"scan: chain {chain['port']} shifts on {chain['clock']}, its scan_in is timed on {budget['clock']}")

    # Write the report
    with open(args.out, "w") as out:
        out.write(f"# {args.level} scan chains\n")
        out.write(f"# From {args.chains}{' and ' + args.lane_chains if args.lane_chains else ''}, with the shift "
                  f"settings of {args.sdc_shift}.\n\n")
        out.write("Shift settings\n")
        out.write("  scan_en held at 1 in shift mode and at 0 in functional mode\n")
        for name, clock in clocks.items():
            out.write(f"  clock {name} on port {clock['port']}, period {clock['period']} ps\n")
        for port in ("scan_in", "scan_out"):
            budgets = sorted({(fields["max"], fields["clock"]) for name, fields in shift.items()
                              if name.startswith(port + "[")})
            text = ", ".join(f"{largest} ps against {clock}" for largest, clock in budgets)
            out.write(f"  {port} budget {text}\n")
        out.write("  scan_out carries a value only while scan_en is 1\n")
        out.write("  an inverting chain gives at scan_out the complement of the bit shifted in\n\n")

        out.write("Chains\n")
        out.write(f"  {'chain':>5}  {'scan_in':13} {'scan_out':13} {'clock':5} {'edge':4} {'length':>6}  "
                  f"{'inverting':9}  flops of\n")
        for chain in chains:
            inverting = "yes" if chain["inversions"] % 2 else "no"
            out.write(f"  {chain['port']:5}  {'scan_in[%d]' % chain['port']:13} {'scan_out[%d]' % chain['port']:13} "
                      f"{chain['clock']:5} {chain['edge']:4} {chain['length']:6}  {inverting:9}  {chain['owner']}\n")
        total = sum(chain["length"] for chain in chains)
        out.write(f"  {len(chains)} chains, {total} flops, longest {max(c['length'] for c in chains)}\n\n")

        out.write("Order from scan_in to scan_out\n")
        for chain in chains:
            out.write(f"chain {chain['port']} scan_in[{chain['port']}] scan_out[{chain['port']}] clock {chain['clock']} "
                      f"length {chain['length']}\n")
            for position, flop in enumerate(chain["flops"], 1):
                out.write(f"  {position:4} {chain['prefix']}{flop}\n")
    print(f"scan: wrote {args.out}, {len(chains)} chains, {total} flops")


if __name__ == "__main__":
    main()
