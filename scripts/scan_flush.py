#!/usr/bin/env python3
"""Scan flush of a netlist in Icarus, with chain lengths and parities traced by scripts/scan_chains.tcl."""

import argparse
import os
import subprocess
import sys


def run(command, log, timeout, env=None):
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            return None, f'timed out after {timeout} s'
    with open(log) as handle:
        return result.returncode, handle.read()


def fail(message):
    print(f'scan_flush: FAIL, {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--lefs', required=True, nargs='+')
    parser.add_argument('--root', default='.')
    parser.add_argument('--timeout', type=int, default=900)
    args = parser.parse_args()
    scripts = os.path.join(os.path.abspath(args.root), 'scripts')
    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.netlist):
        fail(f'no netlist {args.netlist}')

    # chains traced in the netlist under test
    chains = os.path.join(args.work, 'chains.txt')
    if os.path.exists(chains):
        os.remove(chains)
    env = dict(os.environ, NLC_NETLIST=args.netlist, NLC_CHAINS=chains, NLC_LEFS=' '.join(args.lefs))
    status, text = run(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit',
                        os.path.join(scripts, 'scan_chains.tcl')], os.path.join(args.work, 'chains.log'), 300, env)
    trace = [line for line in text.splitlines() if line.startswith('scan_chains:')]
    print('\n'.join(trace))
    traced = status == 0
    if not os.path.exists(chains) or not any('PASS' in line or 'FAIL' in line for line in trace):
        fail(f'the chain trace did not finish, see {args.work}/chains.log')

    # The flush runs even when the trace found a problem, so that a broken
    # chain also shows in simulation.
    cells = os.path.join(args.work, 'cells.v')
    status, text = run([sys.executable, os.path.join(scripts, 'cell_models.py'), '--netlist', args.netlist,
                        '--skip', 'fakeram_256x64', '--output', cells, '--liberty'] + args.liberty,
                       os.path.join(args.work, 'cells.log'), 300)
    if status != 0:
        fail(f'no cell models, see {args.work}/cells.log')

    binary = os.path.join(args.work, 'scan_flush.vvp')
    status, text = run(['iverilog', '-g2012', '-o', binary, '-s', 'scan_flush', cells, args.netlist,
                        os.path.join(args.root, 'tb/fakeram_256x64.sv'), os.path.join(scripts, 'scan_flush.sv')],
                       os.path.join(args.work, 'compile.log'), args.timeout)
    if status != 0:
        fail(f'iverilog failed, see {args.work}/compile.log')

    status, text = run(['vvp', '-n', binary, f'+chains={chains}'], os.path.join(args.work, 'flush.log'), args.timeout)
    if status is None:
        fail(f'the flush {text}')
    lines = text.splitlines()
    for line in lines:
        if line.startswith('scan_flush:'):
            print(line)
    verdicts = [line for line in lines if line.startswith('SCAN_FLUSH ')]
    if status != 0 or len(verdicts) != 1:
        fail(f'the flush gave no verdict, see {args.work}/flush.log')
    print(verdicts[0])

    with open(chains) as handle:
        rows = [line.split() for line in handle if not line.startswith('#')]
    for chain, length, parity in rows:
        print(f'FIGURE scan_chain{chain}_flops {length}')
    if not traced or not verdicts[0].startswith('SCAN_FLUSH PASS'):
        reasons = ([] if traced else ['the chain trace found problems']) + \
            ([] if verdicts[0].startswith('SCAN_FLUSH PASS') else ['the flush failed'])
        fail(f'{" and ".join(reasons)} on {os.path.basename(args.netlist)}')
    lengths = sorted(int(length) for _, length, _ in rows)
    print(f'scan_flush: PASS, 16 chains of {lengths[0]} to {lengths[-1]} flops flush through '
          f'{os.path.basename(args.netlist)}')


if __name__ == '__main__':
    main()
