#!/usr/bin/env python3
"""Fan-in cones of the changed registers"""
import argparse
import fnmatch
import gzip
import os
import random
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
WIDTH = 4096
# Each eighth of the patterns leans its own way: a plain draw, or the AND or OR of 3, 5 or 7 draws, so that
# ones come with a share of 1/8, 7/8, 1/32, 31/32, 1/128 or 127/128. Rare values, such as a long borrow
# chain or a full address compare, show only where most inputs lean one way.
MASK = (1 << WIDTH) - 1
LEANS = (("plain", 1), ("plain", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 7), ("or", 7))


def read_list(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                kind, pattern = line.split()
                entries.append((kind, pattern))
    return entries


def plain(name):
    """A name as the synthesized netlist spells it, without Verilog escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def base_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_liberty(paths):
    """Output functions of every cell: {cell: {pin: python expression or None}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            pins = {}
            parts = re.split(r"\n\s*pin\s*\(", chunk)
            for part in parts[1:]:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', part).group(1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", part)
                if not direction or direction.group(1) != "output":
                    continue
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', part)
                if function:
                    expression = function.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin] = expression
                else:
                    pins[pin] = None
            cells[name] = pins
    return cells


def read_directions(lefs):
    outputs = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_netlist(path, top):
    """Cells of the top module: {instance: (master, {pin: net})}, and its input ports"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\nmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"error: no module {top} in {path}")
    body = text[match.end():text.index("endmodule", match.end())]
    cells = {}
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout", "assign"):
            if words[0] == "input":
                declaration = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in names.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f"{plain(name)}[{bit}]")
                else:
                    for name in declaration.split(","):
                        inputs.add(plain(name))
            elif words[0] == "assign":
                sys.exit(f"error: {path} has an assign, which this reader does not follow: {statement[:80]}")
            continue
        match = STATEMENT.match(statement)
        if not match or "(" not in statement:
            continue
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in PIN.findall(pins_text):
            if net.startswith("{"):
                bits = [item for item in re.split(r",\s*", net.strip("{} \n")) if item]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            else:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return cells, inputs


class Simulator:
    """Bit-parallel values of the nets of one netlist over random register states"""

    def __init__(self, cells, inputs, functions, sources):
        self.cells = cells
        self.functions = functions
        self.sources = sources
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if master in functions and pin in functions[master]:
                    self.driver[net] = (name, pin)
                elif master not in functions and pin in sources.block_outputs.get(master, ()):
                    self.driver[net] = (name, pin)
        self.inputs = inputs
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.source_value(current)
            if result is not None:
                self.values[current] = result
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            expression = self.functions[master][pin]
            missing = [pins[other] for other in pins if other != pin and pins[other] not in self.values
                       and other in self.inputs_of(master, pin)]
            if missing:
                stack.extend(missing)
                continue
            names = {other: self.values[pins[other]] for other in self.inputs_of(master, pin)}
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(expression, key[0], "eval")
            self.values[current] = eval(self.compiled[key], {}, names) & MASK
            stack.pop()
        return self.values[net]

    def inputs_of(self, master, pin):
        expression = self.functions[master][pin]
        return set(re.findall(r"[A-Za-z_]\w*", expression))

    def source_value(self, net):
        if net in ("1'b0",):
            return 0
        if net in ("1'b1",):
            return MASK
        if net not in self.driver:
            if net in self.inputs:
                return self.sources.port(net)
            raise KeyError(f"net {net} has no driver")
        name, pin = self.driver[net]
        master, _ = self.cells[name]
        if master.startswith(("DFF", "SDF")):
            return self.sources.register(name, pin)
        if master not in self.functions:
            return self.sources.block(name, pin)
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        if master.startswith("ICG"):
            return self.sources.block(name, pin)
        if self.functions[master][pin] is None:
            raise KeyError(f"{master}/{pin} has no function")
        return None


class Sources:
    """Shared random values of registers, ports and block outputs, by name"""

    def __init__(self, seed, block_outputs, held):
        self.random = random.Random(seed)
        self.cache = {}
        self.block_outputs = block_outputs
        self.held = held

    def draw(self, key):
        if key not in self.cache:
            segment = WIDTH // len(LEANS)
            value = 0
            for index, (kind, count) in enumerate(LEANS):
                bits = self.random.getrandbits(segment)
                for _ in range(count - 1):
                    other = self.random.getrandbits(segment)
                    bits = bits & other if kind == "and" else bits | other
                value |= bits << (index * segment)
            self.cache[key] = value
        return self.cache[key]

    def register(self, name, pin):
        return self.draw(("register", base_name(name), pin))

    def port(self, name):
        if name in self.held:
            return MASK if self.held[name] else 0
        return self.draw(("port", name))

    def block(self, name, pin):
        return self.draw(("block", name, pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list")
    parser.add_argument("netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("released", help="netlist of the released layout")
    parser.add_argument("output")
    parser.add_argument("--top", default="hte")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--matches", help="file for the matched pairs, one a line")
    parser.add_argument("--reject", help="synthesized nets that a proof found unlike their match")
    args = parser.parse_args()

    rejected = set()
    if args.reject:
        with open(args.reject) as handle:
            rejected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    entries = read_list(args.list)
    functions = read_liberty(args.liberty)
    outputs = read_directions(args.lef)
    block_outputs = {master: pins for master, pins in outputs.items() if master not in functions}
    for master, pins in functions.items():
        for pin, expression in pins.items():
            if expression is None and not master.startswith(("DFF", "SDF", "ICG", "TIE")):
                print(f"cones: note: {master}/{pin} has no function")
    cells, inputs = read_netlist(args.netlist, args.top)
    released, released_inputs = read_netlist(args.released, args.top)
    print(f"cones: {len(cells)} cells in {args.netlist}, {len(released)} in {args.released}")

    sources = Sources(1, block_outputs, {"scan_en": 0})
    new = Simulator(cells, inputs, functions, sources)
    old = Simulator(released, released_inputs, functions, sources)

    # sign every net of the released netlist that logic drives
    # A net whose value is 1 or 0 in nearly every pattern says too little to be matched, and stays out.
    signatures = {}
    for net, (name, pin) in old.driver.items():
        master = released[name][0]
        if master not in functions or master.startswith(("DFF", "SDF", "ICG", "TIE")):
            continue
        value = old.value(net)
        ones = bin(value).count("1")
        if ones < WIDTH // 64 or ones > WIDTH - WIDTH // 64:
            continue
        rank = 1 if re.match(r"(BUF|HB)", master) else 0
        if value not in signatures or rank < signatures[value][0]:
            signatures[value] = (rank, net)
    print(f"cones: {len(signatures)} distinct signatures among the released nets")

    def is_register(master):
        return master.startswith(("DFF", "SDF"))

    targets = {}
    for name, (master, _) in cells.items():
        if not is_register(master):
            continue
        for kind, pattern in entries:
            if fnmatch.fnmatchcase(base_name(name), pattern.replace("[", "[[]")):
                targets[name] = kind
                break
    if not targets:
        sys.exit("error: no listed register in the netlist")

    # walk back from each register's data input to registers and to nets the released layout has
    cone = {}
    leaves = {}
    pending = [cells[name][1]["D"] for name in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new.driver:
            if net in inputs:
                leaves[net] = ("port", net)
                continue
            sys.exit(f"error: net {net} has no driver")
        name, pin = new.driver[net]
        master = cells[name][0]
        if is_register(master):
            leaves[net] = ("register", name)
            continue
        if master not in functions or master.startswith("ICG"):
            sys.exit(f"error: {name} ({master}) drives a cone")
        value = new.value(net)
        if value in signatures and not master.startswith("TIE") and net not in rejected:
            leaves[net] = ("old", signatures[value][1])
            continue
        cone[name] = cells[name]
        for other_pin, other_net in cells[name][1].items():
            if other_pin != pin and other_pin not in outputs[master]:
                pending.append(other_net)

    inner = set()
    for name, (master, pins) in cone.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                inner.add(net)
    new_registers = sorted(name for name, kind in targets.items() if kind == "new")
    for name in new_registers:
        inner.add(cells[name][1]["QN"])

    def reference(net):
        if net in inner:
            return f"new {{{net}}}"
        kind, what = leaves[net]
        if kind == "register" and targets.get(what) == "new":
            return f"new {{{net}}}"
        return f"{kind} {{{what}}}"

    with open(args.output, "w") as handle:
        handle.write("# Edit of the retry-timer change, written by scripts/eco/cones.py from "
                     f"{os.path.basename(args.netlist)} and {os.path.basename(args.released)}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            text = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{{{name}}} {master} {{{text}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name in sorted(targets):
            master, pins = cells[name]
            handle.write(f"  {{{{{name}}} {targets[name]} {master} {{{reference(pins['D'])}}} {{{pins['QN']}}}}}\n")
        handle.write("}\n")

    if args.matches:
        with open(args.matches, "w") as handle:
            for net, (kind, what) in sorted(leaves.items()):
                if kind == "old":
                    handle.write(f"{net} {what}\n")

    kinds = {}
    for kind, _ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"cones: {len(rejected)} matches rejected by proof")
    print(f"cones: {len(targets)} registers ({len(new_registers)} new), {len(cone)} cells in their cones, "
          f"{len(leaves)} leaf nets ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    masters = {}
    for master, _ in cone.values():
        masters[master] = masters.get(master, 0) + 1
    print("cones: " + ", ".join(f"{count} {master}" for master, count in
                                sorted(masters.items(), key=lambda item: -item[1])[:12]))


if __name__ == "__main__":
    main()
