#!/usr/bin/env python3
"""Register cut of two synthesized netlists"""
import argparse
import fnmatch
import re
import sys

REGISTER = re.compile(r"^  ((?:DFF|SDF)\S+) \\?(\S+)\s+\($")


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("changed", "new"):
                sys.exit(f"error: {path}:{number}: expected 'changed NAME' or 'new NAME', got '{line}'")
            entries.append((fields[0], fields[1]))
    if not entries:
        sys.exit(f"error: {path} lists no register")
    return entries


def base_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_netlist(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    registers = {}
    for index, line in enumerate(lines):
        match = REGISTER.match(line)
        if match:
            registers[base_name(match.group(2))] = index
    if not registers:
        sys.exit(f"error: {path} has no register")
    return lines, registers


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def classify(entries, registers, label):
    kinds = {}
    used = set()
    for name in registers:
        for kind, pattern in entries:
            if matches(name, pattern):
                kinds[name] = kind
                used.add(pattern)
                break
    unused = [pattern for _, pattern in entries if pattern not in used]
    return kinds, unused


def register_pins(lines, start):
    pins = {}
    index = start + 1
    while not lines[index].strip().startswith(");"):
        match = re.match(r"\s*\.(\w+)\((.*)\),?$", lines[index])
        if match:
            pins[match.group(1)] = (index, match.group(2))
        index += 1
    return pins, index


def cut(lines, registers, kinds, free_ports, is_golden):
    """Turn each changed register's D into a free input and each new register's output into one."""
    lines = list(lines)
    drop = set()
    assigns = []
    for name, kind in sorted(kinds.items()):
        start = registers[name]
        pins, end = register_pins(lines, start)
        port = "eco_free_" + re.sub(r"\W", "_", name)
        if kind == "changed":
            index, _ = pins["D"]
            lines[index] = re.sub(r"\.D\(.*\)", f".D({port})", lines[index])
        else:
            _, output = pins["QN"]
            assigns.append(f"  assign {output} = {port};")
            drop.update(range(start, end + 1))
        free_ports.add(port)
    kept = [line for index, line in enumerate(lines) if index not in drop]
    return kept, assigns


def add_ports(lines, ports, assigns, top):
    text = "\n".join(lines)
    header = re.search(r"module " + re.escape(top) + r"\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"error: no module {top}")
    ordered = sorted(ports)
    new_header = header.group(0)[:-2] + ", " + ", ".join(ordered) + ");"
    declarations = "".join(f"\n  input {port};" for port in ordered)
    text = text[:header.start()] + new_header + declarations + text[header.end():]
    closing = text.rfind("endmodule")
    text = text[:closing] + "\n".join(assigns) + "\n" + text[closing:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("golden_out")
    parser.add_argument("candidate_out")
    parser.add_argument("--top", default="hte")
    args = parser.parse_args()

    entries = read_list(args.list)
    golden_lines, golden_registers = read_netlist(args.golden)
    candidate_lines, candidate_registers = read_netlist(args.candidate)
    print(f"cut: {len(golden_registers)} registers in {args.golden}, {len(candidate_registers)} in {args.candidate}")

    kinds, unused = classify(entries, candidate_registers, "candidate")
    if unused:
        sys.exit("error: listed names match no register of the candidate: " + ", ".join(unused))

    # check the new and vanished registers against the list
    faults = []
    for name in sorted(candidate_registers):
        kind = kinds.get(name)
        if name not in golden_registers and kind != "new":
            faults.append(f"{name} is new but not listed as new")
        if name in golden_registers and kind == "new":
            faults.append(f"{name} is listed as new but release 1.0 has it")
    for name in sorted(golden_registers):
        if name not in candidate_registers:
            faults.append(f"{name} of release 1.0 is gone")
    if faults:
        for fault in faults:
            print("cut: " + fault)
        sys.exit(f"error: {len(faults)} registers disagree with {args.list}")

    changed = sorted(name for name, kind in kinds.items() if kind == "changed")
    new = sorted(name for name, kind in kinds.items() if kind == "new")
    print(f"cut: {len(changed)} changed and {len(new)} new registers listed")

    # cut both netlists at the listed registers
    ports = set()
    golden_kinds = {name: kind for name, kind in kinds.items() if kind == "changed"}
    golden_cut, _ = cut(golden_lines, golden_registers, golden_kinds, ports, True)
    candidate_cut, assigns = cut(candidate_lines, candidate_registers, kinds, ports, False)
    with open(args.golden_out, "w") as handle:
        handle.write(add_ports(golden_cut, ports, [], args.top))
    with open(args.candidate_out, "w") as handle:
        handle.write(add_ports(candidate_cut, ports, assigns, args.top))
    print(f"cut: {len(ports)} free inputs added to both netlists")


if __name__ == "__main__":
    main()
