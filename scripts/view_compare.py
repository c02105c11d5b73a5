#!/usr/bin/env python3
"""Compares port slacks of the macro's model with those of the flat block."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--setup-tolerance", type=float, required=True, help="ps")
parser.add_argument("--hold-tolerance", type=float, required=True, help="ps")
parser.add_argument("--skip", nargs="*", default=[])
args = parser.parse_args()


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"view_compare: FAIL, {error}")
    if not lines or lines[0].split("\t") != ["port", "setup_ps", "hold_ps"]:
        sys.exit(f"view_compare: FAIL, {path} has no header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 3:
            sys.exit(f"view_compare: FAIL, unparsed line in {path}: {line}")
        try:
            rows[words[0]] = [None if word == "-" else float(word) for word in words[1:]]
        except ValueError:
            sys.exit(f"view_compare: FAIL, unparsed line in {path}: {line}")
    if not rows:
        sys.exit(f"view_compare: FAIL, {path} has no ports")
    return rows


flat = read(args.flat)
model = read(args.model)
failures = []
if set(flat) != set(model):
    failures.append(f"ports differ: {sorted(set(flat) ^ set(model))}")

worst = {"setup": (0.0, ""), "hold": (0.0, "")}
compared = 0
for port in sorted(set(flat) & set(model)):
    if port in args.skip:
        continue
    for index, (check, tolerance) in enumerate([("setup", args.setup_tolerance), ("hold", args.hold_tolerance)]):
        ours, theirs = flat[port][index], model[port][index]
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            failures.append(f"{port} {check}: flat {ours}, model {theirs}")
            continue
        compared += 1
        difference = theirs - ours
        if abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port)
        if abs(difference) > tolerance:
            failures.append(f"{port} {check}: flat {ours:.2f} ps, model {theirs:.2f} ps, {difference:+.2f} ps "
                            f"(tolerance {tolerance:g})")

for check in worst:
    difference, port = worst[check]
    print(f"view_compare: {args.corner} {check}, largest model minus flat slack {difference:+.2f} ps at {port or '-'}")
for failure in failures:
    print(f"view_compare: {args.corner} FAIL, {failure}")
if failures or not compared:
    sys.exit(f"view_compare: {args.corner} FAIL, {len(failures)} of {compared} checks")
print(f"view_compare: {args.corner} PASS, {compared} port checks within {args.setup_tolerance:g} ps (setup) "
      f"and {args.hold_tolerance:g} ps (hold); not compared: {' '.join(args.skip) or 'none'}")
