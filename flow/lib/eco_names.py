#!/usr/bin/env python3
"""Register names of an ECO patch in the database's own terms.

The routed database keeps the register names of release 1.0's synthesis.
A later synthesis can number an unnamed register differently, or name a
merged register after another of the RTL's names, so a patch between two
later netlists can name registers that the database calls otherwise.
flow/lib/eco_patch.py, run from release 1.0's synthesis to the netlist that
the patch starts from, matches those registers, and each pair in its log is
renamed here. The patch's own cells and nets are renamed from eco1_* to the
ECO's prefix, because ECO 1 left cells and nets of those names in the
database.
"""

import argparse
import re
import sys

UNNAMED = re.compile(r'^eco_patch: unnamed register (\S+) matched to (\S+)$')
KEPT = re.compile(r'^eco_patch: register (\S+) keeps its old name (\S+)$')
SUMMARY = re.compile(r'^eco_patch: \d+ endpoints changed, ')
OWN = re.compile(r'\beco1_(cell|net)_(\d+)\b')


def fail(message):
    print(f'eco_names: FAIL, {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--matches', required=True, help="eco_patch.py's log from release 1.0's synthesis")
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    names = {}
    complete = False
    try:
        with open(args.matches) as handle:
            for line in handle:
                line = line.rstrip('\n')
                match = UNNAMED.match(line) or KEPT.match(line)
                if match:
                    names[match.group(1)] = match.group(2)
                elif SUMMARY.match(line):
                    complete = True
    except OSError as error:
        fail(f'cannot read {args.matches}: {error.strerror}')
    if not complete:
        fail(f'{args.matches} is not a whole eco_patch.py log')

    renamed = set()

    def register(name):
        if name in names:
            renamed.add(name)
            return names[name]
        return name

    def reference(field):
        if field.startswith('reg:'):
            name, pin = field[4:].rsplit(':', 1)
            return f'reg:{register(name)}:{pin}'
        return field

    lines = []
    try:
        with open(args.patch) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip('\n').split('\t')
                kind = fields[0]
                if kind == 'remove' and len(fields) == 3:
                    fields[1] = fields[2] = register(fields[1])
                elif kind == 'register' and len(fields) == 5:
                    fields[4] = register(fields[4])
                elif kind in ('endpoint', 'connect', 'cell'):
                    fields = [reference(field) for field in fields]
                else:
                    fail(f'{args.patch}:{number}: cannot read "{line.strip()}"')
                lines.append(OWN.sub(lambda match: f'{args.prefix}_{match.group(1)}_{match.group(2)}', '\t'.join(fields)))
    except OSError as error:
        fail(f'cannot read {args.patch}: {error.strerror}')
    if not lines:
        fail(f'{args.patch} is empty')

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for name in sorted(renamed):
        print(f'eco_names: {name} is {names[name]} in the database')
    print(f'eco_names: {len(lines)} lines, {len(renamed)} registers renamed, written to {args.output}')


if __name__ == '__main__':
    main()
