#!/usr/bin/env python3
"""Hold buffers by endpoint class and by the modes and corners that need them."""
import argparse
import collections
import csv
import sys

MODES = ["flow", "func", "shift"]
CORNERS = ["SS", "FF"]


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_table: FAIL, {path} is empty")
    return {row["head"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=float, default=15.0)
    args = parser.parse_args()

    data = {(mode, corner): read(f"{args.work}/hold_{mode}_{corner}.tsv") for mode in MODES for corner in CORNERS}
    heads = set(data[("flow", "FF")])
    for key, rows in data.items():
        if set(rows) != heads:
            sys.exit(f"hold_table: FAIL, {key[0]} {key[1]} lists other chains than flow FF")

    # A chain is needed where its path, less the chain's own delay, would
    # miss the flow's hold margin.
    table = collections.defaultdict(collections.Counter)
    for head in heads:
        row = data[("flow", "FF")][head]
        group = table[row["class"]]
        buffers = int(row["buffers"])
        group["buffers"] += buffers
        group["chains"] += 1
        for (mode, corner), rows in data.items():
            other = rows[head]
            if other["slack_ps"] in ("", "-"):
                continue
            if float(other["slack_ps"]) - float(other["chain_ps"]) < args.margin:
                group[f"{mode} {corner}"] += buffers

    columns = ["buffers", "chains"] + [f"{mode} {corner}" for mode in MODES for corner in CORNERS]
    print("\t".join(["class"] + columns))
    total = collections.Counter()
    for name, group in sorted(table.items(), key=lambda item: -item[1]["buffers"]):
        print("\t".join([name] + [str(group[column]) for column in columns]))
        total.update(group)
    print("\t".join(["all"] + [str(total[column]) for column in columns]))


if __name__ == "__main__":
    main()
