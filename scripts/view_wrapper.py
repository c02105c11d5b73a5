#!/usr/bin/env python3
"""Writes a top that holds one nlc macro, with the block's own ports."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

declarations = []
with open(args.netlist) as netlist:
    inside = False
    for line in netlist:
        if line.startswith("module nlc "):
            inside = True
        elif inside and re.match(r"\s*(wire|endmodule|\w+_ASAP7|fakeram)", line):
            break
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append((match.group(1), match.group(2) or "", match.group(3)))
if not declarations:
    sys.exit(f"view_wrapper: FAIL, no ports of module nlc in {args.netlist}")

names = [name for _, _, name in declarations]
lines = [f"module nlc_wrapper ({', '.join(names)});"]
lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
lines.append("  nlc u_nlc (" + ", ".join(f".{name}({name})" for name in names) + ");")
lines.append("endmodule")
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"view_wrapper: {len(names)} ports written to {args.output}")
