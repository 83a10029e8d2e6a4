#!/usr/bin/env python3
"""Netlists that compare the cones' matched nets"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"(?:^|;)\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.S)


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
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def base_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def verilog_name(name):
    """A net or port name as Verilog writes it"""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        match = re.search(r"\nmodule\s+" + re.escape(top) + r"\s*\(", self.text)
        if not match:
            sys.exit(f"error: no module {top} in {path}")
        self.start = match.start() + 1
        self.end = self.text.index("endmodule", match.end())
        self.top = top
        self.edits = []
        self.ports = []
        self.declarations = []
        self.lines = []

    def instances(self):
        body = self.text[self.start:self.end]
        for match in INSTANCE.finditer(body):
            master, name = match.group(1), match.group(2)
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            close = body.index(";", match.end())
            yield master, plain(name), self.start + match.start(2), self.start + close

    def replace(self, begin, end, text):
        self.edits.append((begin, end, text))

    def write(self, path):
        pieces = []
        position = 0
        for begin, end, replacement in sorted(self.edits):
            pieces.append(self.text[position:begin])
            pieces.append(replacement)
            position = end
        pieces.append(self.text[position:])
        text = "".join(pieces)
        header = re.search(r"module\s+" + re.escape(self.top) + r"\s*\((.*?)\);", text, re.S)
        ports = [port.strip() for port in header.group(1).split(",") if port.strip()]
        ports = [port for port in ports if port != "scan_out"] + self.ports
        text = (text[:header.start()] + f"module {self.top}({', '.join(ports)});\n" + "\n".join(self.declarations)
                + text[header.end():])
        text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1,
                              flags=re.M)
        if count != 1:
            sys.exit(f"error: no output scan_out in {self.top}")
        closing = text.rindex("endmodule")
        text = text[:closing] + "\n".join(self.lines) + "\n" + text[closing:]
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list")
    parser.add_argument("matches", help="lines of a synthesized net and the released net matched to it")
    parser.add_argument("netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("released", help="netlist of the released layout")
    parser.add_argument("golden_out")
    parser.add_argument("candidate_out")
    parser.add_argument("--top", default="hte")
    args = parser.parse_args()

    entries = read_list(args.list)
    matches = []
    with open(args.matches) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                new, old = line.split()
                matches.append((new, old))
    if not matches:
        sys.exit(f"error: {args.matches} lists no match")

    def kind_of(name):
        for kind, pattern in entries:
            if fnmatch.fnmatchcase(base_name(name), pattern.replace("[", "[[]")):
                return kind
        return None

    golden = Netlist(args.netlist, args.top)
    candidate = Netlist(args.released, args.top)
    free = set()

    # cut the listed registers in both netlists
    # A changed register's data input becomes a free input of both, and a new register, which only the
    # synthesized netlist has, is replaced by a free input on its output.
    for netlist, is_golden in ((golden, True), (candidate, False)):
        seen = set()
        for master, name, begin, end in list(netlist.instances()):
            if not master.startswith(("DFF", "SDF")):
                continue
            kind = kind_of(name)
            if kind is None:
                continue
            port = "eco_free_" + re.sub(r"\W", "_", base_name(name))
            free.add(port)
            seen.add(name)
            statement = netlist.text[begin:end]
            if kind == "changed":
                new_statement, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".D({port})", statement)
                if count != 1:
                    sys.exit(f"error: no data input on {name}")
                netlist.replace(begin, end, new_statement)
            elif is_golden:
                output = re.search(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
                if not output:
                    sys.exit(f"error: no output on {name}")
                line_start = netlist.text.rindex("\n", 0, begin) + 1
                netlist.replace(line_start, end + 1, "")
                netlist.lines.append(f"  assign {output.group(1).strip()} = {port};")
            else:
                sys.exit(f"error: the released netlist has the new register {name}")
        if not seen:
            sys.exit("error: no listed register in a netlist")

    # bring out each matched pair
    for index, (new, old) in enumerate(matches):
        port = f"eco_match_{index}"
        golden.ports.append(port)
        candidate.ports.append(port)
        golden.declarations.append(f"  output {port};")
        candidate.declarations.append(f"  output {port};")
        golden.lines.append(f"  assign {port} = {verilog_name(new)};")
        candidate.lines.append(f"  assign {port} = {verilog_name(old)};")
    for port in sorted(free):
        for netlist in (golden, candidate):
            netlist.ports.append(port)
            netlist.declarations.append(f"  input {port};")
    golden.write(args.golden_out)
    candidate.write(args.candidate_out)
    print(f"miter: {len(matches)} matched nets brought out, {len(free)} free inputs")


if __name__ == "__main__":
    main()
