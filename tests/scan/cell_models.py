#!/usr/bin/env python3
"""Zero-delay simulation library of the ASAP7 cells in the R, L and SL flavours, read from the kit."""

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Icarus can't parse some of the kit's edge-sensitive paths, and every path delay is 0 anyway.
# The timing section is dropped with the gates that only fed its conditions, and each delayed_X
# net that a timing check used to drive is tied to input X.
TIMING = re.compile(r"^\s*// Timing\n.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b[^\n]*\n", re.S | re.M)
INPUTS = re.compile(r"^\s*input\s+([^;]+);", re.M)

# Every flop and latch output gets 20 ps. The clock tree is zero-delay, so a flop on a shallow
# leaf would otherwise change its output before a flop on a deeper leaf has sampled it.
STATE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def convert(module):
    module = TIMING.sub("", module)
    inputs = [name.strip() for group in INPUTS.findall(module) for name in group.split(",")]
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs if f"delayed_{name}" in module)
    module = re.sub(r"^endmodule", ties + "endmodule", module, count=1, flags=re.M)
    return STATE_OUTPUT.sub(r"\1buf #(0.02) (\2, \3);", module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("overrides", nargs="*", help="the project's own models, which replace the kit's")
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    text = ""
    for name in KIT_FILES:
        with open(os.path.join(kit, name)) as file:
            text += file.read() + "\n"

    replaced = set()
    for path in args.overrides:
        with open(path) as file:
            replaced.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))

    # UDPs once, ahead of the cells
    cells = [(match.group(1), convert(match.group(0))) for match in MODULE.finditer(text)]
    header = MODULE.sub("", text)
    header = re.sub(r"^`(timescale|celldefine|endcelldefine)\b.*\n", "", header, flags=re.M)
    header = re.sub(r"^//.*\n", "", header, flags=re.M)
    header = re.sub(r"\n{3,}", "\n\n", header)
    if not cells:
        sys.exit(f"no cells found under {kit}")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write(header)
        for flavour in ("R", "L", "SL"):
            for name, body in cells:
                full = f"{name}_ASAP7_75t_{flavour}"
                if full in replaced:
                    continue
                out.write(body.replace(f"{name}_ASAP7_75t_R", full) + "\n")
    print(f"{len(cells)} cells in 3 flavours, {len(replaced)} taken from the project")


if __name__ == "__main__":
    main()
