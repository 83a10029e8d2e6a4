#!/usr/bin/env python3
"""Scan shift testbench generator"""

import argparse
import re
import sys

MARKER_BITS = 16
HEADER = re.compile(
    r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) edge (\S+) length (\d+) inversions (\d+)$")


def read_chains(path, port_offset=0, label=""):
    """Return the chains of a chain report as dictionaries, in file order."""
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
                current = {"index": int(index), "port": int(port_in) + port_offset, "clock": clock, "edge": edge,
                           "length": int(length), "parity": int(inversions) % 2,
                           "label": f"{label}chain {index}", "flops": []}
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
            sys.exit(f"{path}: {chain['label']} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def read_ports(path, top):
    """Return {name: (direction, width)} of the module top in a netlist."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text[start.end():end], re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        sys.exit(f"{path}: module {top} has no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--lane-chains", help="chain report of the lane, for the lane chains under the top")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--lane-chain-count", type=int, default=8)
    parser.add_argument("--lane-port-base", type=int, default=16)
    parser.add_argument("--clocks", default="clk,pclk", help="clock ports, all driven by the shift clock")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--extra", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--trace", required=True)
    args = parser.parse_args()

    # read the chains
    chains = read_chains(args.chains)
    if args.lane_chains:
        lane_chains = read_chains(args.lane_chains)
        if len(lane_chains) != args.lane_chain_count:
            sys.exit(f"{args.lane_chains}: {len(lane_chains)} chains, expected {args.lane_chain_count}")
        for lane in range(args.lanes):
            for chain in lane_chains:
                chains.append(dict(chain, port=args.lane_port_base + args.lane_chain_count * lane + chain["index"],
                                   label=f"lane {lane} chain {chain['index']}"))
    ports = read_ports(args.netlist, args.top)

    # match the chains to the scan ports
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        sys.exit(f"{args.netlist}: scan_in has {width} bits and scan_out {ports['scan_out'][1]}")
    used = {}
    for chain in chains:
        if chain["port"] >= width:
            sys.exit(f"{chain['label']} uses scan bit {chain['port']}, the netlist has {width}")
        if chain["port"] in used:
            sys.exit(f"{chain['label']} and {used[chain['port']]} both use scan bit {chain['port']}")
        used[chain["port"]] = chain["label"]
    unused = [bit for bit in range(width) if bit not in used]
    if unused:
        sys.exit(f"scan bits without a chain in the report: {unused}")
    clocks = [name for name in args.clocks.split(",") if name in ports]
    if not clocks:
        sys.exit(f"{args.netlist}: none of the clocks {args.clocks} is a port")

    cycles = max(chain["length"] for chain in chains) + args.extra
    print(f"{len(chains)} chains on {width} scan bits, longest {cycles - args.extra}, {cycles} shift cycles, "
          f"clocks {' '.join(clocks)} at {args.period} ns")

    # write the chain list for the trace check
    with open(args.chain_list, "w") as listing:
        listing.write("# scan bit, length, inversion parity, chain (written by make_shift_tb.py)\n")
        for chain in sorted(chains, key=lambda chain: chain["port"]):
            listing.write(f"{chain['port']} {chain['length']} {chain['parity']} {chain['label']}\n")

    # declare the other ports
    declarations = []
    connections = []
    for name, (direction, bits) in ports.items():
        if name in clocks:
            connections.append(f".{name}(shift_clk)")
            continue
        if name not in ("scan_en", "scan_in", "scan_out"):
            range_text = f"[{bits - 1}:0] " if bits > 1 else ""
            if direction == "input":
                declarations.append(f"  logic {range_text}{name} = '0;")
            else:
                declarations.append(f"  wire  {range_text}{name};")
        connections.append(f".{name}({name})")

    half = args.period / 2
    lines = [
        "// Scan shift testbench",
        f"// Written by scripts/scan_shift/make_shift_tb.py from {args.chains}"
        + (f" and {args.lane_chains}" if args.lane_chains else "") + ".",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int MARKER_BITS = {MARKER_BITS};",
        "",
        "  logic shift_clk = 1'b0;",
        "  logic scan_en = 1'b1;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire  [{width - 1}:0] scan_out;",
        *declarations,
        "  int trace;",
        "",
        f"  always #{half:g} shift_clk = ~shift_clk;",
        "",
        f"  {args.top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Return the bit shifted into a scan bit in a cycle",
        "  // A marker of 1110, the scan bit number and 1000 comes first, so each chain and its delay can be told",
        "  // apart, then 1100 repeats.",
        "  function automatic bit pattern(int port, int cycle);",
        "    logic [MARKER_BITS-1:0] marker = {4'b1110, 8'(port), 4'b1000};",
        "    if (cycle < MARKER_BITS) return marker[MARKER_BITS - 1 - cycle];",
        "    return (cycle - MARKER_BITS) % 4 < 2;",
        "  endfunction",
        "",
        "  // Shift every chain at once",
        "  // scan_out is read at each falling edge before the next bit is driven, so a chain of length L shows",
        "  // at cycle n the bit driven at cycle n - L.",
        "  initial begin",
        f"    trace = $fopen(\"{args.trace}\", \"w\");",
        "    if (trace == 0) $fatal(1, \"cannot write the trace\");",
        "    $display(\"shifting %0d cycles\", CYCLES);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clk);",
        f"      for (int port = 0; port < {width}; port++) scan_in[port] = pattern(port, cycle);",
        "      $fwrite(trace, \"%0d %b %b\\n\", cycle, scan_in, scan_out);",
        "      if (cycle % 256 == 0) $display(\"cycle %0d\", cycle);",
        "    end",
        "    $fclose(trace);",
        "    $display(\"SHIFT DONE %0d cycles\", CYCLES);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(args.testbench, "w") as testbench:
        testbench.write("\n".join(lines) + "\n")
    print(f"wrote {args.testbench} and {args.chain_list}")


if __name__ == "__main__":
    main()
