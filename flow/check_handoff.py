#!/usr/bin/env python3
"""Check the FMC hand-off views against the layout they came from."""

import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT",
              "I": "INPUT", "O": "OUTPUT", "B": "INOUT"}
SHOWN = 5


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL {check}: {len(problems)} {'mismatch' if len(problems) == 1 else 'mismatches'}")
            for problem in problems[:SHOWN]:
                print(f"     {problem}")
            if len(problems) > SHOWN:
                print(f"     and {len(problems) - SHOWN} more")
        else:
            print(f"PASS {check}: {summary}")


def plain(name):
    return name.replace("\\", "").strip()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Layout
def read_def(path):
    layout = {"pins": {}}
    pin = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(numbers[:4])
            elif line.startswith("PINS"):
                pin = {}
            elif line.startswith("END PINS"):
                break
            elif pin is not None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    name = words[1]
                    pin = {"direction": "", "use": "SIGNAL", "shapes": [], "at": None}
                    layout["pins"][name] = pin
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    numbers = [int(n) for n in re.findall(r"-?\d+", line[line.index("("):])]
                    pin["shapes"].append((words[words.index("LAYER") + 1], tuple(numbers[:4])))
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        index = words.index(key)
                        pin["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if "die" not in layout or not layout["pins"]:
        raise ValueError(f"{path} has no die area or no pins")
    for name, pin in layout["pins"].items():
        if pin["at"] is None or pin["at"][2] != "N":
            raise ValueError(f"{path}: pin {name} is not placed north-facing, which this check does not read")
        x, y, _ = pin["at"]
        pin["boxes"] = sorted((layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in pin["shapes"])
    return layout


# Abstract
def read_lef(path, units):
    macro = {"pins": {}}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "boxes": []}
                macro["pins"][plain(words[1])] = pin
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = tuple(round(float(n) * units) for n in words[1:5])
                pin["boxes"].append((layer, box))
    for pin in macro["pins"].values():
        pin["boxes"].sort()
    return macro


def check_lef(report, path, layout):
    problems = []
    units = layout["units"]
    macro = read_lef(path, units)
    x0, y0, x1, y1 = layout["die"]
    if macro.get("name") != "fmc":
        problems.append(f"macro is named {macro.get('name')}, not fmc")
    if macro.get("size") != (x1 - x0, y1 - y0):
        problems.append(f"size {macro.get('size')} against the die's {(x1 - x0, y1 - y0)} (database units)")
    if macro.get("origin", (0.0, 0.0)) != (0.0, 0.0) or (x0, y0) != (0, 0):
        problems.append("the macro origin or the die's lower left corner is not at 0 0")
    for name in sorted(set(layout["pins"]) - set(macro["pins"])):
        problems.append(f"pin {name} is in the layout but not in the abstract")
    for name in sorted(set(macro["pins"]) - set(layout["pins"])):
        problems.append(f"pin {name} is in the abstract but not in the layout")
    for name in sorted(set(macro["pins"]) & set(layout["pins"])):
        ours, theirs = macro["pins"][name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {name} is {ours['direction']} in the abstract and {theirs['direction']} in the layout")
        if ours["use"] != theirs["use"]:
            problems.append(f"pin {name} has use {ours['use']} in the abstract and {theirs['use']} in the layout")
        if ours["boxes"] != theirs["boxes"]:
            problems.append(f"pin {name} has shapes {ours['boxes'][:2]} in the abstract and {theirs['boxes'][:2]} in the layout")
    report.result(f"abstract {os.path.basename(path)}", problems,
                  f"{macro['size'][0] / units:.3f} x {macro['size'][1] / units:.3f} um, {len(macro['pins'])} pins, "
                  "names, directions, layers and shapes as in the layout")


# Netlist
def read_netlist(path):
    text = open(path).read()
    start = re.search(r"\bmodule\s+fmc\b", text)
    if not start:
        raise ValueError(f"{path} has no module fmc")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    nets = set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
    for kind, msb, lsb, name in declaration.findall(body):
        bits = expand(plain(name), int(msb) if msb else None, int(lsb) if lsb else None)
        nets.update(bits)
        if kind != "wire":
            for bit in bits:
                ports[bit] = DIRECTIONS[kind]
    connected = {plain(net) for net in re.findall(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
    if connected - nets:
        raise ValueError(f"{path} connects undeclared nets, the first {sorted(connected - nets)[0]}")
    instances = {plain(name): cell for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)}
    return ports, nets, connected, instances


def check_netlist(report, path, layout, ports):
    problems = []
    signals = {name: pin["direction"] for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(ports)):
        problems.append(f"pin {name} is in the layout but not a port of the netlist")
    for name in sorted(set(ports) - set(signals)):
        problems.append(f"port {name} of the netlist is not a pin of the layout")
    for name in sorted(set(ports) & set(signals)):
        if ports[name] != signals[name]:
            problems.append(f"port {name} is {ports[name]} in the netlist and {signals[name]} in the layout")
    report.result(f"netlist {os.path.basename(path)}", problems, f"{len(ports)} port bits, names and directions as in the layout")


# Timing views
def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    stack = []
    cells = {}
    supplies = {}
    for match in token.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            stack.append((group, plain(argument)))
            if group == "cell":
                cells[plain(argument)] = {}
        elif attribute:
            if attribute == "pg_type" and stack and stack[-1][0] == "pg_pin":
                supplies[stack[-1][1]] = value.strip()
            if attribute == "direction" and stack and stack[-1][0] in ("pin", "bus"):
                cell = next((name for kind, name in stack if kind == "cell"), None)
                if cell is not None and stack[-1][0] == "pin":
                    cells[cell][stack[-1][1]] = DIRECTIONS[value.strip()]
        else:
            if not stack:
                raise ValueError(f"{path} closes more groups than it opens")
            stack.pop()
    if stack:
        raise ValueError(f"{path} leaves {len(stack)} groups open")
    library = re.search(r'\blibrary\s*\(\s*"?(\w+)', text)
    voltages = dict(re.findall(r"\bvoltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)", text))
    area = re.search(r"^\s*area\s*:\s*([0-9.]+)\s*;", text, re.M)
    return (library.group(1) if library else None), cells, supplies, voltages, (float(area.group(1)) if area else None)


def check_liberty(report, path, corner, ports, layout):
    problems = []
    library, cells, supplies, voltages, area = read_liberty(path)
    x0, y0, x1, y1 = layout["die"]
    die_area = (x1 - x0) * (y1 - y0) / layout["units"] ** 2
    if area is None or abs(area - die_area) > 0.01:
        problems.append(f"the cell's area is {area}, the die's {die_area:.3f} um2")
    layout_supplies = {name: pin["use"] for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in sorted(layout_supplies.items()):
        kind = "primary_power" if use == "POWER" else "primary_ground"
        if supplies.get(name) != kind:
            problems.append(f"supply pin {name} is {supplies.get(name, 'missing')} in the view, the layout has {use}")
        if name not in voltages:
            problems.append(f"supply pin {name} has no voltage_map entry")
    for name in sorted(set(supplies) - set(layout_supplies)):
        problems.append(f"supply pin {name} of the view is not a supply pin of the layout")
    if library != f"fmc_{corner}":
        problems.append(f"library is named {library}, not fmc_{corner}")
    if list(cells) != ["fmc"]:
        problems.append(f"cells {list(cells)} instead of fmc alone")
    pins = cells.get("fmc", {})
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"port {name} of the netlist is not a pin of the view")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"pin {name} of the view is not a port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            problems.append(f"pin {name} is {pins[name]} in the view and {ports[name]} in the netlist")
    report.result(f"liberty {os.path.basename(path)}", problems,
                  f"area {area} um2, {len(pins)} pins, names and directions as in the netlist, supply pins "
                  + ", ".join(f"{name} at {voltages.get(name)} V" for name in sorted(supplies)))


# Parasitics
def read_spef(path):
    names = {}
    ports = {}
    nets = []
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or (section is None and not words[0].startswith("*")):
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = None
                nets.append(names.get(words[1], plain(words[1])))
            elif section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = plain(words[1])
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[names.get(words[0], plain(words[0]))] = DIRECTIONS[words[1]]
            else:
                section = None
    return ports, nets


def check_spef(report, path, ports, nets, connected):
    problems = []
    spef_ports, spef_nets = read_spef(path)
    for name in sorted(set(ports) - set(spef_ports)):
        problems.append(f"port {name} of the netlist is missing from the parasitics")
    for name in sorted(set(spef_ports) - set(ports)):
        problems.append(f"port {name} of the parasitics is not a port of the netlist")
    for name in sorted(set(spef_ports) & set(ports)):
        if spef_ports[name] != ports[name]:
            problems.append(f"port {name} is {spef_ports[name]} in the parasitics and {ports[name]} in the netlist")
    if len(spef_nets) != len(set(spef_nets)):
        problems.append(f"{len(spef_nets) - len(set(spef_nets))} nets appear twice in the parasitics")

    # A net that reaches no cell, such as an unread input, has no wire and may be left out.
    wired = nets & connected
    spef_nets = set(spef_nets)
    for name in sorted(spef_nets - nets):
        problems.append(f"net {name} of the parasitics is not in the netlist")
    for name in sorted(wired - spef_nets):
        problems.append(f"net {name} of the netlist has no parasitics")
    if len(spef_nets & wired) != len(wired):
        problems.append(f"{len(spef_nets & wired)} of the netlist's {len(wired)} nets that reach a cell are in the parasitics")
    unwired = sorted(nets - connected)
    report.result(f"parasitics {os.path.basename(path)}", problems,
                  f"{len(spef_ports)} ports and {len(spef_nets)} nets as in the netlist, which has {len(nets)} nets, "
                  f"{len(unwired)} of them without a cell ({', '.join(unwired[:3])})")


# Pin order
def pin_edge(box, die):
    x0, y0, x1, y1 = box
    if x0 == die[0]:
        return "west", y0
    if x1 == die[2]:
        return "east", y0
    if y1 == die[3]:
        return "north", x0
    if y0 == die[1]:
        return "south", x0
    return None, None


def check_pin_order(report, path, layout):
    problems = []
    units = layout["units"]
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7:
            problems.append(f"line {number} has {len(words)} fields, not 7")
            continue
        edge, order, name, direction, layer, x, y = words
        if name in rows:
            problems.append(f"pin {name} is listed twice")
        rows[name] = (edge, int(order), direction, layer, float(x), float(y))
    if "generated by" not in open(path).readline():
        problems.append("the first line does not say that the file is generated and by what")
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(rows)):
        problems.append(f"pin {name} of the layout is not listed")
    for name in sorted(set(rows) - set(signals)):
        problems.append(f"pin {name} is listed but not in the layout")
    edges = {}
    for name in sorted(set(rows) & set(signals)):
        pin = signals[name]
        if len(pin["boxes"]) != 1:
            problems.append(f"pin {name} has {len(pin['boxes'])} shapes in the layout")
            continue
        layer, box = pin["boxes"][0]
        edge, along = pin_edge(box, layout["die"])
        if edge is None:
            problems.append(f"pin {name} lies on no edge of the die")
            continue
        listed = rows[name]
        expected = (edge, pin["direction"], layer, (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        if listed[0] != expected[0] or listed[2:4] != expected[1:3] or \
                abs(listed[4] - expected[3]) > 0.001 or abs(listed[5] - expected[4]) > 0.001:
            problems.append(f"pin {name} is listed as {listed[0]} {listed[2]} {listed[3]} {listed[4]:.3f} {listed[5]:.3f}, "
                            f"the layout has {expected[0]} {expected[1]} {expected[2]} {expected[3]:.3f} {expected[4]:.3f}")
        edges.setdefault(listed[0], []).append((listed[1], along, name))
    for edge, pins in sorted(edges.items()):
        pins.sort()
        if [order for order, _, _ in pins] != list(range(1, len(pins) + 1)):
            problems.append(f"the {edge} edge's order numbers are not 1 to {len(pins)}")
        for (_, first, name), (_, second, next_name) in zip(pins, pins[1:]):
            if second <= first:
                problems.append(f"on the {edge} edge, {next_name} follows {name} in the order but not along the edge")
    counts = ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(edges.items()))
    report.result(f"pin order {path}", problems, f"{len(rows)} pins ({counts}), edges, order, layers and positions as in the layout")


# Scan chains
def check_chains(report, path, ports, instances):
    problems = []
    chains = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "chain":
            chain = int(words[1])
            chains[chain] = (int(words[2]), [])
        elif len(words) == 1 and chain is not None:
            chains[chain][1].append(plain(words[0]))
        elif words:
            problems.append(f"line {number} is neither a chain header nor a flop")
    scan_ins = sorted(int(name[8:-1]) for name in ports if name.startswith("scan_in["))
    if sorted(chains) != scan_ins:
        problems.append(f"chains {sorted(chains)} against scan_in bits {scan_ins}")
    seen = set()
    for chain, (length, flops) in sorted(chains.items()):
        if length != len(flops):
            problems.append(f"chain {chain} says {length} flops and lists {len(flops)}")
        for flop in flops:
            if flop in seen:
                problems.append(f"flop {flop} is on two chains")
            seen.add(flop)
            if not instances.get(flop, "").startswith("SDF"):
                problems.append(f"flop {flop} of chain {chain} is not a scan flop of the netlist")
    scan_flops = {name for name, cell in instances.items() if cell.startswith("SDF")}
    for flop in sorted(scan_flops - seen):
        problems.append(f"scan flop {flop} of the netlist is on no chain")
    report.result(f"scan chains {os.path.basename(path)}", problems,
                  f"{len(chains)} chains holding all {len(seen)} scan flops of the netlist")


# Constraints
def flat_sdc(path):
    """The SDC's lines with each source of a relative path replaced by that file's lines, as the
    hand-off script writes them."""
    lines = []
    for line in open(path).read().rstrip("\n").split("\n"):
        match = re.match(r"^\s*source\s+(\S+)\s*$", line)
        if match and not os.path.isabs(match.group(1)):
            included = match.group(1)
            lines += [f"# ---- {included}, as {path} sources it"] + flat_sdc(included) + [f"# ---- end of {included}"]
        else:
            lines.append(line)
    return lines


def check_sdc(report, path, source):
    problems = []
    expected = "\n".join(flat_sdc(source)) + "\n"
    if open(path).read() != expected:
        problems.append(f"{os.path.basename(path)} differs from {source} with its project sources written in")
    report.result(f"constraints {os.path.basename(path)}", problems, f"the same as {source} with its project sources written in")


# Layout stream
def check_gds(report, path, layout):
    problems = []
    try:
        import klayout.db as db
    except ImportError:
        report.result(f"layout {os.path.basename(path)}", ["the klayout Python module is not installed, so the stream cannot be read"], "")
        return
    stream = db.Layout()
    stream.read(path)
    tops = [cell.name for cell in stream.top_cells()]
    if tops != ["fmc"]:
        problems.append(f"top cells {tops[:5]} instead of fmc alone")
    else:
        box = stream.top_cell().dbbox()
        die = tuple(n / layout["units"] for n in layout["die"])
        found = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > 0.001 for a, b in zip(found, die)):
            problems.append(f"extent {found} against the die's {die}")
    report.result(f"layout {os.path.basename(path)}", problems, "one top cell fmc, whose extent is the die")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed database the views came from")
    parser.add_argument("--pins", action="append", default=[], help="another copy of the pin order to check")
    for mode in MODES:
        parser.add_argument(f"--{mode}-sdc", help=f"the {mode} SDC that the views were made with")
    arguments = parser.parse_args()

    report = Report()
    views = arguments.views
    files = ["fmc.lef", "fmc.v", "fmc.gds", "fmc_pins.txt", "fmc_scan_chains.txt"] + [f"fmc_{c}.lib" for c in CORNERS] + \
        [f"fmc_{c}.spef" for c in CORNERS] + [f"fmc_{m}.sdc" for m in MODES]
    missing = [name for name in files if not os.path.isfile(os.path.join(views, name))]
    sources = {mode: getattr(arguments, f"{mode}_sdc") for mode in MODES}
    missing += [path for path in [arguments.layout] + arguments.pins + list(sources.values())
                if path and not os.path.isfile(path)]
    report.result("files", [f"{name} is missing" for name in missing], f"all {len(files)} views present")
    if not os.path.isfile(arguments.layout) or not os.path.isfile(os.path.join(views, "fmc.v")):
        print("check_handoff: FAIL, the layout or the netlist is missing, so nothing can be compared")
        return 1

    layout = read_def(arguments.layout)
    ports, nets, connected, instances = read_netlist(os.path.join(views, "fmc.v"))
    checks = [(check_lef, "fmc.lef", (layout,)),
              (check_netlist, "fmc.v", (layout, ports)),
              (check_gds, "fmc.gds", (layout,)),
              (check_pin_order, "fmc_pins.txt", (layout,)),
              (check_chains, "fmc_scan_chains.txt", (ports, instances))]
    checks += [(check_liberty, f"fmc_{c}.lib", (c, ports, layout)) for c in CORNERS]
    checks += [(check_spef, f"fmc_{c}.spef", (ports, nets, connected)) for c in CORNERS]
    checks += [(check_sdc, f"fmc_{m}.sdc", (sources[m],)) for m in MODES if sources[m] and os.path.isfile(sources[m])]
    for check, name, extra in checks:
        path = os.path.join(views, name)
        if os.path.isfile(path):
            try:
                check(report, path, *extra)
            except (ValueError, KeyError, IndexError) as error:
                report.result(name, [f"could not be read: {error!r}"], "")
    for path in arguments.pins:
        if os.path.isfile(path):
            check_pin_order(report, path, layout)

    print(f"check_handoff: {'FAIL' if report.failures else 'PASS'}, {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
