#!/usr/bin/env python3
"""Netlist copy without one output port"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    parser.add_argument("--top", default="hte")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"error: {args.top} has no port {args.port}")
    kept = ", ".join(port for port in ports if port != args.port)
    text = text[:header.start()] + f"module {args.top}({kept});" + text[header.end():]

    # declare the port as a wire
    pattern = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(args.port) + r"\s*;", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {args.port};", text, count=1)
    if count != 1:
        sys.exit(f"error: no output declaration of {args.port}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"drop port: {args.port} taken off {args.top} in {args.output}")


if __name__ == "__main__":
    main()
