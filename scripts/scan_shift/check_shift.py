#!/usr/bin/env python3
"""Scan shift trace check"""

import argparse
import sys

MARKER_BITS = 16


def measure(inputs, outputs):
    """Return (delay, parity) of the first delay at which the output repeats the input, or None."""
    cycles = len(outputs)
    for delay in range(cycles - 2 * MARKER_BITS + 1):
        if outputs[delay] not in "01":
            continue
        parity = int(outputs[delay]) ^ int(inputs[0])
        if all(outputs[cycle] in "01" and int(outputs[cycle]) ^ parity == int(inputs[cycle - delay])
               for cycle in range(delay, cycles)):
            return delay, parity
    return None


def fail(level, reason):
    print(f"SCAN SHIFT FAIL {level}: {reason}")
    sys.exit(1)


def open_or_fail(path, level):
    try:
        return open(path)
    except OSError as error:
        fail(level, f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    # read the expected chains
    chains = []
    for line in open_or_fail(args.chain_list, args.level):
        if line.startswith("#") or not line.strip():
            continue
        port, length, parity, label = line.split(maxsplit=3)
        chains.append((int(port), int(length), int(parity), label.strip()))

    # read the trace, scan bit 0 rightmost
    inputs = {}
    outputs = {}
    cycles = 0
    for number, line in enumerate(open_or_fail(args.trace, args.level), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) != cycles:
            fail(args.level, f"{args.trace}:{number}: cannot read this line")
        for port, _, _, _ in chains:
            inputs.setdefault(port, []).append(fields[1][-1 - port])
            outputs.setdefault(port, []).append(fields[2][-1 - port].lower())
        cycles += 1
    needed = max(length for _, length, _, _ in chains) + 2 * MARKER_BITS
    if cycles < needed:
        fail(args.level, f"{args.trace}: {cycles} cycles, at least {needed} needed")

    # compare each chain with the report
    failed = 0
    print(f"{'scan bit':>8}  {'chain':<18} {'length':>6} {'measured':>8} {'parity':>6} {'measured':>8}  result")
    for port, length, parity, label in chains:
        found = measure(inputs[port], outputs[port])
        if found is None:
            unknown = sum(value not in "01" for value in outputs[port])
            measured_length, measured_parity = "none", "-"
            result = f"FAIL no delay fits ({unknown} of {cycles} samples unknown)"
        else:
            measured_length, measured_parity = found
            good = measured_length == length and measured_parity == parity
            result = "ok" if good else "FAIL"
        if result != "ok":
            failed += 1
        print(f"{port:>8}  {label:<18} {length:>6} {measured_length:>8} {parity:>6} {measured_parity:>8}  {result}")

    if failed:
        fail(args.level, f"{failed} of {len(chains)} chains differ from the report")
    print(f"SCAN SHIFT PASS {args.level}: {len(chains)} chains match the report in length and parity")


if __name__ == "__main__":
    main()
