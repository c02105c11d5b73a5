#!/usr/bin/env python3
"""Four-state reset check of the RTL in Icarus (scripts/reset_x.sv)."""

import argparse
import os
import subprocess
import sys

import icarus_rtl


def fail(message):
    print(f'reset_x: FAIL, {message}')
    sys.exit(1)


def run(command, log, timeout):
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f'{command[0]} timed out after {timeout} s, see {log}')
    with open(log) as handle:
        return result.returncode, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--rtl', help='folder that replaces the one design.json names')
    parser.add_argument('--work', required=True)
    parser.add_argument('--root', default='.')
    parser.add_argument('--timeout', type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        files, enums, patterns = icarus_rtl.convert(icarus_rtl.design_files(args.design, args.rtl),
                                                    os.path.join(args.work, 'rtl'))
    except icarus_rtl.Refused as problem:
        fail(str(problem))
    source = args.rtl or os.path.dirname(icarus_rtl.design_files(args.design, None)[0])
    print(f'reset_x: {len(files)} RTL files from {source}, {enums} enums and {patterns} struct patterns made plain for Icarus')

    binary = os.path.join(args.work, 'reset_x.vvp')
    extra = [os.path.join(args.root, path) for path in ('tb/fakeram_256x64.sv', 'scripts/icg_model.v', 'scripts/reset_x.sv')]
    status, text = run(['iverilog', '-g2012', '-o', binary, '-s', 'reset_x'] + files + extra,
                       os.path.join(args.work, 'compile.log'), args.timeout)
    if status != 0:
        fail(f'iverilog failed, see {args.work}/compile.log')

    status, text = run(['vvp', '-n', binary], os.path.join(args.work, 'reset_x.log'), args.timeout)
    lines = text.splitlines()
    for line in lines:
        if line.startswith('reset_x:'):
            print(line)
    verdicts = [line for line in lines if line.startswith('RESET_X ')]
    if status != 0 or len(verdicts) != 1:
        fail(f'the simulation gave no verdict, see {args.work}/reset_x.log')
    passed = verdicts[0].startswith('RESET_X PASS')
    print(f'FIGURE reset_x_unknown_outputs {sum(1 for line in lines if line.startswith("reset_x:") and "unknown" in line)}')
    if not passed:
        fail(verdicts[0].split(': ', 1)[1])
    print(f'reset_x: PASS, {verdicts[0].split(": ", 1)[1]}')


if __name__ == '__main__':
    main()
