#!/usr/bin/env python3
"""Activity of the bench's steady windows on a netlist, as one SAIF per run."""

# Each run is simulated three times with the same binary, which Verilator
# makes deterministic. The first run goes to the end, must pass, and prints
# its steady window. The SAIF writer ignores $dumpoff and counts the time
# before $dumpvars as low, so two more runs dump from time 0 and stop at the
# window's start and at its end, and the window's counts are their
# difference.

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

SIGNAL = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(\w+ \d+\))* \(TC (\d+)\)\)\s*$')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)\s*$')
DURATION = re.compile(r'^\(DURATION (\d+)\)')
FIGURE = re.compile(r'^FIGURE (steady_start_ns|steady_end_ns) ([0-9.]+)\s*$', re.M)


class Failed(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failed(f'{os.path.basename(command[0])} timed out after {timeout} s, see {log}')
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise Failed(f'{os.path.basename(command[0])} exited with {result.returncode}, see {log}')
    return text


def build(args):
    bench = json.load(open(os.path.join(args.root, 'design.json')))['bench']
    sources = [os.path.join(args.root, 'rtl/nlc_pkg.sv'), args.cells, args.netlist]
    sources += [os.path.join(args.root, path) for path in args.macro_models]
    sources += [os.path.join(args.root, path) for path in bench['files']]
    sources.append(os.path.join(args.root, 'scripts/power_window.sv'))
    includes = [f'-I{os.path.join(args.root, path)}' for path in bench['inc']]
    for path in sources:
        if not os.path.exists(path):
            raise Failed(f'missing source {path}')

    # Tracing stays on in nlc_tb, since it holds the dut's scope. Cells must
    # be traced too, because OpenSTA reads a pin's activity from the port of
    # its cell instance, and most instance names begin with an underscore.
    config = os.path.join(args.work, 'trace.vlt')
    with open(config, 'w') as handle:
        handle.write('`verilator_config\n')
        handle.write('tracing_off -file "*/nlc_ref.sv"\n')
        handle.write('tracing_off -file "*/power_window.sv"\n')
    binary = os.path.join(args.work, 'obj', 'sim')
    command = ['verilator', '--binary', '--timing', '--trace-saif', '--trace-underscore',
               '--timescale', '1ns/1ps', '-j', str(args.jobs), '-Wno-fatal', '-Wno-MULTITOP',
               '-Wno-lint', '-Wno-style', '--Mdir', os.path.join(args.work, 'obj'), '-o', 'sim',
               config] + includes + sources
    run(command, os.path.join(args.work, 'build.log'), args.build_timeout)
    if not os.path.exists(binary):
        raise Failed('Verilator wrote no binary')
    return binary


def read_saif(path):
    # Verilator indents each INSTANCE line by its depth, which gives the
    # scope without counting parentheses.
    counts = {}
    duration = None
    stack = []
    with open(path) as handle:
        for line in handle:
            match = SIGNAL.match(line)
            if match:
                if stack[:2] == ['nlc_tb', 'dut']:
                    counts[(tuple(stack[2:]), match.group(1))] = (int(match.group(3)), int(match.group(4)))
                continue
            match = INSTANCE.match(line)
            if match:
                depth = len(line) - len(line.lstrip(' '))
                while stack and len(stack) >= depth:
                    stack.pop()
                stack.append(match.group(1))
                continue
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
    if duration is None or not counts:
        raise Failed(f'{path} has no duration or no nets under nlc_tb/dut')
    return duration, counts


def escape(name):
    return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)


def write_window(lead, whole, start_ps, end_ps, path):
    lead_duration, lead_counts = read_saif(lead)
    whole_duration, whole_counts = read_saif(whole)
    if lead_duration != start_ps or whole_duration != end_ps:
        raise Failed(f'SAIF durations {lead_duration} and {whole_duration} ps, expected {start_ps} and {end_ps}')
    if lead_counts.keys() != whole_counts.keys():
        raise Failed(f'{lead} and {whole} hold different nets')

    duration = end_ps - start_ps
    tree = {}
    for key, (high, toggles) in whole_counts.items():
        lead_high, lead_toggles = lead_counts[key]
        high -= lead_high
        toggles -= lead_toggles
        if high < 0 or toggles < 0 or high > duration:
            raise Failed(f'{"/".join(key[0] + (key[1],))} counts less over the window than before it')
        tree.setdefault(key[0], []).append((key[1], high, toggles))

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "nlc")',
             '(PROGRAM_NAME "power_sim.py")', '(DIVIDER / )', '(TIMESCALE 1ps)', f'(DURATION {duration})',
             '(INSTANCE nlc_tb', ' (INSTANCE dut']
    for scope in sorted(tree, key=lambda item: (len(item), item)):
        if len(scope) > 1:
            raise Failed(f'nested scope {"/".join(scope)} in a flat netlist')
        indent = '  ' if scope else ' '
        if scope:
            lines.append(f'  (INSTANCE {escape(scope[0])}')
        lines.append(f'{indent} (NET')
        for name, high, toggles in tree[scope]:
            lines.append(f'{indent}  ({name} (T0 {duration - high}) (T1 {high}) (TC {toggles}))')
        lines.append(f'{indent} )')
        if scope:
            lines.append('  )')
    lines += [' )', ')', ')']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return len(tree), len(whole_counts)


def simulate(args, binary, test):
    plusargs = [f'+test={test}', f'+period_ns={args.period_ns}']
    work = os.path.join(args.work, test)
    os.makedirs(work, exist_ok=True)

    text = run([binary] + plusargs, os.path.join(work, 'full.log'), args.run_timeout, cwd=args.root)
    lines = [line for line in text.splitlines() if not line.startswith('-')]
    if 'BENCH PASS' not in lines[-1:] or any('BENCH FAIL' in line for line in lines):
        raise Failed(f'{test} does not pass on the netlist, see {work}/full.log')
    window = dict(FIGURE.findall(text))
    if len(window) != 2:
        raise Failed(f'{test} printed no steady window')
    start_ns = float(window['steady_start_ns'])
    end_ns = float(window['steady_end_ns'])
    if not 0 < start_ns < end_ns:
        raise Failed(f'{test} window {start_ns} to {end_ns} ns is empty')

    saifs = {}
    for part, stop_ns in (('lead', start_ns), ('whole', end_ns)):
        saif = os.path.join(work, f'{part}.saif')
        if os.path.exists(saif):
            os.remove(saif)
        text = run([binary] + plusargs + ['+window_from_ns=0', f'+window_to_ns={stop_ns}', f'+window_saif={saif}'],
                   os.path.join(work, f'{part}.log'), args.run_timeout, cwd=args.root)
        if 'power_window:' not in text or not os.path.exists(saif):
            raise Failed(f'{test} wrote no SAIF for its {part} part, see {work}/{part}.log')
        saifs[part] = saif

    output = os.path.join(args.work, f'{test}.saif')
    scopes, nets = write_window(saifs['lead'], saifs['whole'], round(start_ns * 1000), round(end_ns * 1000), output)
    for saif in saifs.values():
        os.remove(saif)
    return test, start_ns, end_ns, scopes, nets, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--cells', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--root', default='.')
    parser.add_argument('--macro-models', nargs='*', default=['tb/fakeram_256x64.sv'])
    parser.add_argument('--tests', nargs='+', default=['workload', 'idle', 'partial'])
    parser.add_argument('--period-ns', default='0.8888')
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('--build-timeout', type=int, default=1800)
    parser.add_argument('--run-timeout', type=int, default=900)
    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.netlist = os.path.abspath(args.netlist)
    args.cells = os.path.abspath(args.cells)
    os.makedirs(args.work, exist_ok=True)

    for test in args.tests:
        stale = os.path.join(args.work, f'{test}.saif')
        if os.path.exists(stale):
            os.remove(stale)

    try:
        binary = build(args)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda test: simulate(args, binary, test), args.tests))
    except Failed as problem:
        print(f'power_sim: FAIL, {problem}')
        sys.exit(1)

    for test, start_ns, end_ns, scopes, nets, output in results:
        print(f'power_sim: {test}, {start_ns:.1f} to {end_ns:.1f} ns, {nets} nets in {scopes} scopes, {output}')
    print(f'power_sim: PASS, {len(results)} runs pass on {os.path.basename(args.netlist)} and have their windows dumped')


if __name__ == '__main__':
    main()
