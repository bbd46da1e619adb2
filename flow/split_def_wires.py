#!/usr/bin/env python3
"""Copy a DEF, starting a new wire at every point that carries its own end extension.

OpenROAD writes a short router segment with a zero end extension as one more point of the
wire before it, for example ``VIA23 ( 13110 * ) ( 13113 * 0 )``. The database holds two
segments, the first with its default extension past 13110. KLayout's DEF reader takes the
point list as one path whose end extension is 0, so that path stops at 13113 and the GDS
loses the rest of the first segment. Written as its own wire (``NEW M2 ( 13110 38997 )
( 13113 38997 0 )``), each segment keeps its own extensions, as in the database.

usage: split_def_wires.py IN.def OUT.def
"""
import re
import sys

TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")
STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def split_net(text):
    out = []
    layer = None
    points = 0
    last = None
    routing = False
    position = 0
    previous = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        out.append(text[position:match.start()])
        position = match.end()
        if token in STARTS and previous == "+" or token == "NEW":
            routing = True
            layer = None
            points = 0
            out.append(token)
        elif routing and layer is None and not token.startswith("("):
            layer = token
            out.append(token)
        elif routing and token.startswith("("):
            fields = token[1:-1].split()
            if len(fields) not in (2, 3):
                out.append(token)
                continue
            x = last[0] if fields[0] == "*" else int(fields[0])
            y = last[1] if fields[1] == "*" else int(fields[1])
            if len(fields) == 3 and points >= 2:
                out.append(f"\n      NEW {layer} ( {last[0]} {last[1]} ) ( {x} {y} {fields[2]} )")
                points = 2
            else:
                out.append(token)
                points += 1
            last = (x, y)
        elif routing and token == "+":
            routing = False
            out.append(token)
        elif routing and re.match(r"VIA(\d)(\d)", token):
            low, high = re.match(r"VIA(\d)(\d)", token).groups()
            layer = f"M{high}" if layer == f"M{low}" else f"M{low}"
            points = 1
            out.append(token)
        else:
            out.append(token)
        previous = token
    out.append(text[position:])
    return "".join(out)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    begin = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not begin or not end:
        sys.exit(f"{source}: no NETS section")
    nets = text[begin.end():end.start()]
    blocks = re.split(r"(?m)^(?=\s*- )", nets)
    changed = 0
    result = []
    for block in blocks:
        new = split_net(block)
        changed += new.count("\n      NEW") - block.count("\n      NEW")
        result.append(new)
    with open(target, "w") as file:
        file.write(text[:begin.end()] + "".join(result) + text[end.start():])
    print(f"split_def_wires: {changed} wires started at a point with its own extension")


if __name__ == "__main__":
    main()
