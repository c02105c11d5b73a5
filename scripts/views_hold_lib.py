#!/usr/bin/env python3
"""Writes the hold model of one corner: the setup model with early clock-to-output tables."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--arrivals", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--tolerance", type=float, default=0.5,
                    help="ps between the late table at the pin's own load and the late arrival")
args = parser.parse_args()


def fail(message):
    sys.exit(f"views_hold_lib: {args.corner} FAIL, {message}")


# arrivals
arrivals = {}
try:
    lines = open(args.arrivals).read().splitlines()
except OSError as error:
    fail(error)
header = ["port", "clock", "clock_edge", "output_edge", "load_ff", "late_ps", "early_ps"]
if not lines or lines[0].split("\t") != header:
    fail(f"{args.arrivals} has no header")
for line in lines[1:]:
    words = line.split("\t")
    if len(words) != len(header):
        fail(f"unparsed line in {args.arrivals}: {line}")
    try:
        arrivals[tuple(words[:4])] = tuple(float(word) for word in words[4:])
    except ValueError:
        fail(f"unparsed line in {args.arrivals}: {line}")
if not arrivals:
    fail(f"{args.arrivals} has no arrivals")

try:
    text = open(args.model).read()
except OSError as error:
    fail(error)
library = re.match(r"library \((\w+)\) \{\n", text)
if not library:
    fail(f"{args.model} does not begin with a library group")


def value_at(index, values, load):
    """Table value at a load, straight on from the nearest two points below the first index."""
    if load >= index[0]:
        for position in range(1, len(index)):
            if load <= index[position]:
                break
        low = position - 1
    else:
        low = 0
    slope = (values[low + 1] - values[low]) / (index[low + 1] - index[low])
    return values[low] + slope * (load - index[low])


# tables
# The late table at the pin's own capacitance gives the late arrival, which
# was taken with the SDC's load on the port, so the writer's load counts twice
# at the chip. Each early table passes through the early arrival at the pin's
# capacitance plus that load and keeps the late table's slope. The writer puts
# related_pin and timing_type ahead of the tables of a group.
output = []
used = set()
shifts = []
pin = capacitance = related = kind = table = None
index = None
for number, line in enumerate(text.splitlines(keepends=True), 1):
    if number == 1:
        line = f"library ({library.group(1)}_hold) {{\n"
    elif line.strip().startswith("comment ") and len(output) < 4:
        line = f'  comment : "hold model written by scripts/views_hold_lib.py from {library.group(1)}";\n'
    stripped = line.strip()
    match = re.match(r'pin\("([^"]+)"\) \{$', stripped)
    if match:
        pin, capacitance, related, kind, table = match.group(1), None, None, None, None
    match = re.match(r"capacitance : ([-0-9.]+);$", stripped)
    if match and pin:
        capacitance = float(match.group(1))
    if stripped == "timing() {":
        related = kind = table = None
    match = re.match(r'related_pin : "(\w+)";$', stripped)
    if match:
        related = match.group(1)
    match = re.match(r"timing_type : (\w+);$", stripped)
    if match:
        kind = match.group(1)
    match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped)
    if match:
        table = match.group(1)
        if table.startswith("cell_") and kind not in ("rising_edge", "falling_edge", "min_clock_tree_path",
                                                        "max_clock_tree_path"):
            fail(f"{pin}: {table} in a {kind} arc, which has no early arrival")
    match = re.match(r'index_1\("([^"]+)"\);$', stripped)
    if match:
        index = [float(word) for word in match.group(1).split(",")]
    match = re.match(r'values\("([^"]+)"\);$', stripped)
    if match and table in ("cell_rise", "cell_fall") and kind in ("rising_edge", "falling_edge"):
        values = [float(word) for word in match.group(1).split(",")]
        clock_edge = "rise" if kind == "rising_edge" else "fall"
        output_edge = table[len("cell_"):]
        key = (pin, related, clock_edge, output_edge)
        if key not in arrivals:
            fail(f"no early arrival for {' '.join(key)}")
        if capacitance is None or index is None or len(index) != len(values) or len(index) < 2:
            fail(f"{pin}: table or pin capacitance not read")
        load, late, early = arrivals[key]
        anchor = value_at(index, values, capacitance)
        if abs(anchor - late) > args.tolerance:
            fail(f"{' '.join(key)}: late table gives {anchor:.2f} ps at {capacitance} fF, "
                 f"late arrival {late:.2f} ps")
        if early > late:
            fail(f"{' '.join(key)}: early arrival {early:.2f} ps after late {late:.2f} ps")
        shift = early - value_at(index, values, capacitance + load)
        used.add(key)
        shifts.append((shift, pin, output_edge))
        moved = ",".join(f"{value + shift:.5f}" for value in values)
        line = line[:line.index('values("')] + f'values("{moved}");\n'
    output.append(line)

unused = sorted(set(arrivals) - used)
if unused:
    fail(f"{len(unused)} arrivals without a clock-to-output table, first {' '.join(unused[0])}")
if not shifts:
    fail(f"no clock-to-output table in {args.model}")
with open(args.output, "w") as file:
    file.write("".join(output))
shifts.sort()
print(f"views_hold_lib: {args.corner} {len(shifts)} tables moved by {shifts[-1][0]:+.2f} to {shifts[0][0]:+.2f} ps "
      f"(most at {shifts[0][1]} {shifts[0][2]}), written to {args.output}")
