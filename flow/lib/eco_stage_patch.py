#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, as cones to copy into a database.

Flat synthesis maps the whole design afresh, so gate and net names differ
between the two netlists even where nothing changed. Endpoints (register and
clock-gate inputs, macro inputs, output ports) are therefore compared by
value: every register output, input port and tie is given the same random
words in both netlists, and an endpoint whose words differ has changed.
Registers are matched by their name up to Yosys's '$' suffix. Every endpoint
that the words call unchanged is then proved equal with ABC
(flow/lib/eco_prove.py), and one that is not is changed too.

This is flow/lib/eco_patch.py, which ECO 1 and ECO 2 run as they ran it, with
that proof added for ECO 3 on.
"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import eco_prove  # noqa: E402

WIDTH = 512
MASK = (1 << WIDTH) - 1
STATEFUL = re.compile(r'^(DFF|SDF|ICG|ASYNC|DHL|DLL|fakeram)')
TIE = re.compile(r'^TIE(HI|LO)')


def fail(message):
    print(f'eco_patch: FAIL, {message}')
    sys.exit(1)


ANONYMOUS = re.compile(r'^_\d+_$')


def base_name(name):
    return name.split('$', 1)[0]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        if not os.path.exists(path):
            fail(f'no connectivity file {path}')
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'port' and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == 'cell' and len(fields) == 4:
                    self.masters[fields[1]] = fields[2]
                    self.inputs[fields[1]] = {}
                    self.outputs[fields[1]] = {}
                elif fields[0] == 'pin' and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    if direction == 'out':
                        self.outputs[inst][pin] = net
                        self.driver[net] = (inst, pin)
                    else:
                        self.inputs[inst][pin] = net
                        self.loads.setdefault(net, []).append((inst, pin))
                else:
                    fail(f'{path}:{number}: cannot read "{line.strip()}"')
        if not self.masters or not self.ports:
            fail(f'{path} holds no cells or no ports')
        self.registers = {}
        for inst, master in self.masters.items():
            if STATEFUL.match(master):
                name = base_name(inst)
                if name in self.registers:
                    fail(f'{path}: two registers named {name}')
                self.registers[name] = inst
        self.names = {inst: base_name(inst) for inst in self.registers.values()}
        self.port_of_net = {}
        for port, (direction, net) in self.ports.items():
            if direction == 'INPUT':
                self.port_of_net[net] = port

    def anchor(self, net):
        """The anchor that drives a net, or None for a logic gate."""
        if net in self.port_of_net:
            return f'port:{self.port_of_net[net]}'
        if net not in self.driver:
            return 'const:0'
        inst, pin = self.driver[net]
        master = self.masters[inst]
        if STATEFUL.match(master):
            return f'reg:{self.names[inst]}:{pin}'
        match = TIE.match(master)
        if match:
            return 'const:1' if match.group(1) == 'HI' else 'const:0'
        return None

    def rename(self, inst, name):
        del self.registers[self.names[inst]]
        self.registers[name] = inst
        self.names[inst] = name

    def endpoints(self):
        points = {}
        for name, inst in self.registers.items():
            for pin, net in self.inputs[inst].items():
                points[f'reg:{name}:{pin}'] = net
        for port, (direction, net) in self.ports.items():
            if direction == 'OUTPUT':
                points[f'out:{port}'] = net
        return points


def cell_functions(liberty_paths, masters):
    cells = {}
    for path in liberty_paths:
        cell_models.read_liberty(path, cells)
    functions = {}
    for master in sorted(masters):
        if STATEFUL.match(master) or TIE.match(master):
            continue
        if master not in cells:
            fail(f'no Liberty cell {master}')
        pins = {}
        for pin, data in cells[master].pins.items():
            if data.get('direction') == 'output':
                if 'function' not in data:
                    fail(f'{master}/{pin} has no function')
                expression = cell_models.parse_function(data['function'])
                expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression).replace('~', 'MASK ^ ')
                pins[pin] = eval(f'lambda v: ({expression}) & MASK', {'MASK': MASK})
        functions[master] = pins
    return functions


def anchor_word(anchor):
    if anchor == 'const:0':
        return 0
    if anchor == 'const:1':
        return MASK
    return random.Random(anchor).getrandbits(WIDTH)


def evaluate(netlist, functions, nets):
    values = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            anchor = netlist.anchor(net)
            if anchor is not None:
                values[net] = anchor_word(anchor)
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            missing = [input_net for input_net in netlist.inputs[inst].values() if input_net not in values]
            if missing:
                if len(stack) > 200000:
                    fail(f'combinational loop through {inst}')
                stack.extend(missing)
                continue
            words = {name: values[input_net] for name, input_net in netlist.inputs[inst].items()}
            try:
                values[net] = functions[netlist.masters[inst]][pin](words)
            except KeyError as error:
                fail(f'{inst} ({netlist.masters[inst]}): no value for pin {error}')
            stack.pop()
    return values


def cone(netlist, net, gates):
    stack = [net]
    while stack:
        net = stack.pop()
        if netlist.anchor(net) is not None:
            continue
        inst, _ = netlist.driver[net]
        if inst in gates:
            continue
        gates.add(inst)
        stack.extend(netlist.inputs[inst].values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--output', required=True)
    parser.add_argument('--work', required=True, help='folder for the proof\'s miters and ABC logs')
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    if set(old.ports) != set(new.ports):
        fail(f'the ports differ: {sorted(set(old.ports) ^ set(new.ports))}')
    functions = cell_functions(args.liberty, set(old.masters.values()) | set(new.masters.values()))

    # Registers that synthesis left unnamed get new numbers in every run, so
    # they are matched by the value at their inputs, a few rounds over.
    matched = {}
    for _ in range(8):
        old_points = old.endpoints()
        new_points = new.endpoints()
        old_values = evaluate(old, functions, old_points.values())
        new_values = evaluate(new, functions, new_points.values())

        def signature(netlist, points, values, name):
            inst = netlist.registers[name]
            return tuple((pin, values[points[f'reg:{name}:{pin}']]) for pin in sorted(netlist.inputs[inst]))

        unmatched_old = {signature(old, old_points, old_values, name): name for name in old.registers
                         if ANONYMOUS.match(name) and name not in matched.values() and name not in new.registers}
        found = 0
        for name in sorted(new.registers):
            if not ANONYMOUS.match(name) or name in old.registers:
                continue
            key = signature(new, new_points, new_values, name)
            if key in unmatched_old:
                new.rename(new.registers[name], unmatched_old[key])
                matched[name] = unmatched_old.pop(key)
                found += 1
        if not found:
            break
    for name, old_name in sorted(matched.items()):
        print(f'eco_patch: unnamed register {name} matched to {old_name}')

    # Synthesis also names a merged register after any one of the RTL's
    # names, such as the top bit of a Gray count after its binary count. A new
    # register takes an old name when, under that name, every input of both
    # takes the same value.
    def inputs_agree(name):
        old_inst, new_inst = old.registers[name], new.registers[name]
        if sorted(old.inputs[old_inst]) != sorted(new.inputs[new_inst]):
            return False
        old_words = evaluate(old, functions, old.inputs[old_inst].values())
        new_words = evaluate(new, functions, new.inputs[new_inst].values())
        return all(old_words[old.inputs[old_inst][pin]] == new_words[new.inputs[new_inst][pin]]
                   for pin in old.inputs[old_inst])

    renamed = {}
    progress = True
    while progress:
        progress = False
        for name in sorted(set(new.registers) - set(old.registers)):
            inst = new.registers[name]
            for old_name in sorted(set(old.registers) - set(new.registers)):
                if old.masters[old.registers[old_name]] != new.masters[inst]:
                    continue
                new.rename(inst, old_name)
                if inputs_agree(old_name):
                    renamed[name] = old_name
                    progress = True
                    break
                new.rename(inst, name)

    # A register whose own next state changed can still be renamed, and then
    # keeps the old name that makes the most other endpoints agree.
    def agreeing(skip):
        old_points, new_points = old.endpoints(), new.endpoints()
        old_values = evaluate(old, functions, old_points.values())
        new_values = evaluate(new, functions, new_points.values())
        return sum(1 for point, net in new_points.items()
                   if point in old_points and point.split(':')[1] not in skip
                   and new_values[net] == old_values[old_points[point]])

    while True:
        added_now = sorted(set(new.registers) - set(old.registers))
        removed_now = sorted(set(old.registers) - set(new.registers))
        base = agreeing(set(removed_now))
        best = (base, None, None)
        for name in added_now:
            inst = new.registers[name]
            for old_name in removed_now:
                old_inst = old.registers[old_name]
                if old.masters[old_inst] != new.masters[inst]:
                    continue
                if old.anchor(old.inputs[old_inst].get('CLK', '')) != new.anchor(new.inputs[inst].get('CLK', '')):
                    continue
                new.rename(inst, old_name)
                count = agreeing(set(removed_now))
                new.rename(inst, name)
                if count > best[0]:
                    best = (count, name, old_name)
        if best[1] is None:
            break
        new.rename(new.registers[best[1]], best[2])
        renamed[best[1]] = best[2]
    for name, old_name in sorted(renamed.items()):
        print(f'eco_patch: register {name} keeps its old name {old_name}')
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_values = evaluate(old, functions, old_points.values())
    new_values = evaluate(new, functions, new_points.values())

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    for name in sorted(set(new.registers) & set(old.registers)):
        old_master = old.masters[old.registers[name]]
        new_master = new.masters[new.registers[name]]
        if old_master != new_master:
            fail(f'register {name} is a {old_master} before and a {new_master} after')
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points or new_values[net] != old_values[old_points[point]]:
            changed.append(point)
    words_changed = len(changed)
    common = {point: (old_points[point], net) for point, net in new_points.items()
              if point in old_points and point not in changed}
    differ = eco_prove.prove(old, new, functions, MASK, common, args.work, fail,
                             lambda message: print(f'eco_patch: proof: {message}', flush=True))
    changed = sorted(set(changed) | set(differ))

    # cones of the changed endpoints, copied gate by gate
    gates = set()
    for point in changed:
        cone(new, new_points[point], gates)
    names = {inst: f'eco1_cell_{index}' for index, inst in enumerate(sorted(gates))}
    nets = {}

    def reference(net):
        anchor = new.anchor(net)
        if anchor is not None:
            return anchor
        if net not in nets:
            nets[net] = f'eco1_net_{len(nets)}'
        return f'net:{nets[net]}'

    lines = []
    # A new register takes its clock net, scan enable, place and chain
    # position from a kept register on the same clock, one from its own cone
    # where there is one.
    def clock_of(netlist, inst):
        clocks = [netlist.anchor(net) for pin, net in netlist.inputs[inst].items() if pin == 'CLK']
        return clocks[0] if len(clocks) == 1 else None

    for name in added:
        inst = new.registers[name]
        clock = clock_of(new, inst)
        if clock is None:
            fail(f'new register {inst} has no single clock pin')
        near = set()
        cone(new, new.inputs[inst].get('D', ''), near)
        sources = sorted({anchor.split(':')[1] for gate in near for net in new.inputs[gate].values()
                          for anchor in [new.anchor(net)] if anchor and anchor.startswith('reg:')})
        sources += sorted(new.registers)
        partner = next((other for other in sources if other in old.registers and other not in added
                        and clock_of(new, new.registers[other]) == clock), None)
        if partner is None:
            fail(f'no kept register shares the clock of {inst}')
        lines.append(f'register\t{name}\t{inst}\t{new.masters[inst]}\t{partner}')
    for name in removed:
        lines.append(f'remove\t{name}\t{old.registers[name]}')
    for inst in sorted(gates):
        lines.append(f'cell\t{names[inst]}\t{new.masters[inst]}')
    for inst in sorted(gates):
        for pin, net in sorted(new.inputs[inst].items()):
            lines.append(f'connect\t{names[inst]}\t{pin}\t{reference(net)}')
        for pin, net in sorted(new.outputs[inst].items()):
            lines.append(f'connect\t{names[inst]}\t{pin}\t{reference(net)}')
    for point in changed:
        kind = point.split(':')[0]
        if kind == 'reg' and point.split(':')[1] in added and point.endswith(':CLK'):
            continue
        lines.append(f'endpoint\t{point}\t{reference(new_points[point])}')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    print(f'eco_patch: {len(old.masters)} cells before, {len(new.masters)} after; '
          f'{len(old_points)} endpoints compared on {WIDTH} random words')
    print(f'eco_patch: {len(changed)} endpoints changed ({words_changed} by the random words, '
          f'{len(differ)} more by the proof), {len(added)} registers added, {len(removed)} removed, '
          f'{len(gates)} gates and {len(nets)} nets to copy')
    for point in changed:
        print(f'eco_patch: changed {point}')
    for name in added:
        print(f'eco_patch: added {name}')
    for name in removed:
        print(f'eco_patch: removed {name}')


if __name__ == '__main__':
    main()
