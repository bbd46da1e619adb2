#!/usr/bin/env python3
"""Named port connections of a netlist's top module, bit by bit where the netlist splits buses."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", re.M)
BIT = re.compile(r"^\\(\w+)\[(\d+)\]$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="fmc")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    start = re.search(rf"^module\s+{args.top}\b", text, re.M)
    if not start:
        sys.exit(f"{args.netlist}: no module {args.top}")
    end = text.index("endmodule", start.end())
    header = text[start.end():end]

    # Declarations end where the first cell starts
    cells = re.search(r"^\s*[A-Za-z]\w*\s+\\?\S+\s*\(\s*\.", header, re.M)
    if cells:
        header = header[:cells.start()]

    connections = []
    for direction, _, name in DECLARATION.findall(header):
        bit = BIT.match(name)
        if bit:
            connections.append(f".{name} ({bit.group(1)}[{bit.group(2)}])")
        elif name.startswith("\\"):
            sys.exit(f"{args.netlist}: port {name} is neither a plain name nor one bit of a bus")
        else:
            connections.append(f".{name}({name})")
    if not connections:
        sys.exit(f"{args.netlist}: module {args.top} has no ports")

    with open(args.output, "w") as out:
        out.write(",\n".join(connections) + "\n")
    print(f"{len(connections)} port bits of {args.top}")


if __name__ == "__main__":
    main()
