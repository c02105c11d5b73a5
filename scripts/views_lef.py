#!/usr/bin/env python3
"""Turns OpenROAD's abstract of the L-shaped block into the hand-off LEF."""

import argparse
import re
import sys

ROUTING_OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--outline", required=True, help="die polygon, one 'x y' in um a line")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_outline(path):
    points = []
    with open(path) as lines:
        for line in lines:
            if line.strip():
                x, y = (float(word) for word in line.split())
                points.append((x, y))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) != 6:
        sys.exit(f"views_lef: FAIL, the outline has {len(points)} corners, an L has 6")
    return points


def notch_of(points):
    # The notch is the box's corner that the L leaves out.
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        sys.exit("views_lef: FAIL, the outline is not an L")
    corners = {(xs[0], ys[0]), (xs[0], ys[2]), (xs[2], ys[0]), (xs[2], ys[2])}
    missing = corners - set(points)
    if len(missing) != 1:
        sys.exit("views_lef: FAIL, the outline is not an L")
    corner = missing.pop()
    low_x, high_x = sorted((corner[0], xs[1]))
    low_y, high_y = sorted((corner[1], ys[1]))
    return low_x, low_y, high_x, high_y


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def main():
    args = parse_args()
    points = read_outline(args.outline)
    notch = notch_of(points)
    text = open(args.abstract).read()

    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if not macro:
        sys.exit(f"views_lef: FAIL, no MACRO in {args.abstract}")
    name, body = macro.group(1), macro.group(2)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if not obstruction:
        sys.exit(f"views_lef: FAIL, {args.abstract} has no OBS")

    # M8 shapes of the abstract
    mesh = []
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M8":
            rect = tuple(float(word) for word in words[1:5])
            if not inside(rect, notch):
                mesh.append(rect)
    if not mesh:
        sys.exit("views_lef: FAIL, the abstract has no M8 shapes outside the notch")

    polygon = " ".join(f"{x:g} {y:g}" for x, y in points)
    lines = ["  OBS"]
    for layer in ROUTING_OBSTRUCTED:
        lines += [f"    LAYER {layer} ;", f"      POLYGON {polygon} ;"]
    lines.append("    LAYER M8 ;")
    lines += [f"      RECT {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} ;" for rect in mesh]
    # OVERLAP gives a placer the L, so that the notch takes other cells. It goes
    # last because OpenROAD stops reading OBS at a layer that the technology LEF
    # lacks, and the kit's leaves OVERLAP out.
    lines += ["    LAYER OVERLAP ;", f"      POLYGON {polygon} ;", "  END"]

    body = body[:obstruction.start()] + "\n".join(lines) + "\n" + body[obstruction.end():]
    header = text[:macro.start()]
    with open(args.output, "w") as output:
        output.write(header + f"MACRO {name}\n" + body + f"END {name}\n" + text[macro.end():])
    print(f"views_lef: {name} written to {args.output}, notch {notch[0]:g} {notch[1]:g} {notch[2]:g} {notch[3]:g} um, "
          f"{len(mesh)} M8 shapes")


if __name__ == "__main__":
    main()
