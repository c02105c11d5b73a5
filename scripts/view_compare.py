#!/usr/bin/env python3
"""Compares port slacks of the macro's model with those of the flat block."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--setup-tolerance", type=float, required=True, help="ps")
parser.add_argument("--hold-optimism", type=float, required=True, help="ps the model may read hold better")
parser.add_argument("--hold-pessimism", type=float, required=True, help="ps the model may read hold worse")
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

# Setup must agree both ways. Hold may read only a little better in the model,
# because a chip closes hold on the model, and a model that reads worse costs
# only buffers.
bounds = {"setup": (-args.setup_tolerance, args.setup_tolerance), "hold": (-args.hold_pessimism, args.hold_optimism)}
differences = {"setup": [], "hold": []}
for port in sorted(set(flat) & set(model)):
    if port in args.skip:
        continue
    for index, check in enumerate(["setup", "hold"]):
        ours, theirs = flat[port][index], model[port][index]
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            failures.append(f"{port} {check}: flat {ours}, model {theirs}")
            continue
        difference = theirs - ours
        differences[check].append((difference, port))
        low, high = bounds[check]
        if not low <= difference <= high:
            failures.append(f"{port} {check}: flat {ours:.2f} ps, model {theirs:.2f} ps, {difference:+.2f} ps "
                            f"(bounds {low:+g} to {high:+g})")

for check, found in differences.items():
    if not found:
        failures.append(f"no port has a {check} slack on both sides")
    elif check == "setup":
        difference, port = max(found, key=lambda pair: abs(pair[0]))
        print(f"view_compare: {args.corner} setup, largest model minus flat slack {difference:+.2f} ps at {port}")
    else:
        for extreme, (difference, port) in [("largest", max(found)), ("smallest", min(found))]:
            print(f"view_compare: {args.corner} hold, {extreme} model minus flat slack {difference:+.2f} ps at {port}")
compared = sum(len(found) for found in differences.values())
for failure in failures:
    print(f"view_compare: {args.corner} FAIL, {failure}")
if failures:
    sys.exit(f"view_compare: {args.corner} FAIL, {len(failures)} of {compared} checks")
print(f"view_compare: {args.corner} PASS, {compared} port checks, model minus flat within "
      f"{args.setup_tolerance:g} ps for setup and {-args.hold_pessimism:+g} to {args.hold_optimism:+g} ps for hold; "
      f"not compared: {' '.join(args.skip) or 'none'}")
