#!/usr/bin/env python3
"""Zero-delay Verilog models of a netlist's standard cells, from their Liberty functions."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
CLOSE = re.compile(r'\}')
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")
INSTANCE = re.compile(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(?:\\\S+|[A-Za-z_]\w*)[ \t]*\(', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = []
        self.latch = []
        self.statetable = False
        self.gating = None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)

    stack = []
    for line in text.splitlines():
        if '{' not in line and '}' not in line and ':' not in line:
            continue
        position = 0
        while position < len(line):
            match = GROUP.match(line, position) or ATTRIBUTE.match(line, position) or CLOSE.match(line, position)
            if not match:
                position += 1
                continue
            position = match.end()
            if match.re is CLOSE:
                if not stack:
                    raise SystemExit(f'{path}: unbalanced braces')
                stack.pop()
            elif match.re is GROUP:
                stack.append(enter(match.group(1), match.group(2).strip().strip('"'), stack, cells))
            elif stack:
                attribute(stack[-1], match.group(1), match.group(2).strip().strip('"'))
    if stack:
        raise SystemExit(f'{path}: file ends inside a group')


def enter(kind, name, stack, cells):
    parent = stack[-1] if stack else None
    if kind == 'cell' and parent and parent[0] == 'library':
        cell = Cell(name)
        cells[name] = cell
        return ('cell', cell)
    if parent and parent[0] == 'cell':
        cell = parent[1]
        if kind == 'pin':
            pin = {}
            for one in name.split(','):
                cell.pins[one.strip()] = pin
            return ('pin', pin)
        if kind in ('ff', 'latch'):
            group = {'vars': [one.strip() for one in name.split(',')]}
            getattr(cell, kind).append(group)
            return (kind, group)
        if kind == 'statetable':
            cell.statetable = True
    return (kind, None)


def attribute(group, name, value):
    kind, item = group
    if item is None:
        return
    if kind == 'cell':
        if name == 'clock_gating_integrated_cell':
            item.gating = value
    else:
        item[name] = value


# Liberty expressions
# Inversion binds first, then XOR, then AND (*, & or a space), then OR.
def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read "{text}" at {position}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def either():
        terms = [both()]
        while peek() in ('+', '|'):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def both():
        terms = [exclusive()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^')):
            if peek() in ('*', '&'):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def exclusive():
        terms = [unary()]
        while peek() == '^':
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary():
        if peek() == '!':
            take()
            return '(~' + unary() + ')'
        token = take()
        if token == '(':
            result = either()
            if take() != ')':
                raise ValueError(f'unbalanced parentheses in "{text}"')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f'unexpected "{token}" in "{text}"')
        while peek() == "'":
            take()
            result = '(~' + result + ')'
        return result

    result = either()
    if peek() is not None:
        raise ValueError(f'trailing "{peek()}" in "{text}"')
    return result


def edge(expression, cell):
    if re.fullmatch(r'\w+', expression):
        return 'posedge ' + expression
    match = re.fullmatch(r'!\s*(\w+)', expression)
    if match:
        return 'negedge ' + match.group(1)
    raise ValueError(f'{cell}: clock "{expression}" is not a pin or its inverse')


def model(cell):
    inputs = [pin for pin, data in cell.pins.items() if data.get('direction') == 'input']
    outputs = [pin for pin, data in cell.pins.items() if data.get('direction') == 'output']
    ports = [f'input {pin}' for pin in inputs] + [f'output {pin}' for pin in outputs]
    lines = [f'module {cell.name} ({", ".join(ports)});']

    if cell.gating:
        roles = {}
        for pin, data in cell.pins.items():
            for role in ('clock', 'enable', 'test', 'out'):
                if data.get(f'clock_gate_{role}_pin') == 'true':
                    roles[role] = pin
        if not cell.gating.startswith('latch_posedge') or 'clock' not in roles or 'out' not in roles:
            raise ValueError(f'{cell.name}: clock gate of kind {cell.gating} is not modelled')
        enable = roles['enable'] + (f' | {roles["test"]}' if 'test' in roles else '')
        # The latch holds while the clock is high, so the gated clock's rising
        # edge comes in the same delta as the clock's own.
        lines += ['  reg IQ;',
                  f'  always_latch if (!{roles["clock"]}) IQ <= {enable};',
                  f'  assign {roles["out"]} = {roles["clock"]} & IQ;']
    elif cell.statetable:
        raise ValueError(f'{cell.name}: statetable cell is not modelled')

    for group in cell.ff:
        if any(key in group for key in ('clear', 'preset')):
            raise ValueError(f'{cell.name}: flip-flop with clear or preset is not modelled')
        state, inverse = (group['vars'] + [None])[:2]
        lines += [f'  reg {state};',
                  f'  always @({edge(group["clocked_on"], cell.name)}) {state} <= {parse_function(group["next_state"])};']
        if inverse:
            lines.append(f'  wire {inverse} = ~{state};')

    for group in cell.latch:
        if any(key in group for key in ('clear', 'preset')):
            raise ValueError(f'{cell.name}: latch with clear or preset is not modelled')
        state, inverse = (group['vars'] + [None])[:2]
        lines += [f'  reg {state};',
                  f'  always_latch if ({parse_function(group["enable"])}) {state} <= {parse_function(group["data_in"])};']
        if inverse:
            lines.append(f'  wire {inverse} = ~{state};')

    for pin in outputs:
        data = cell.pins[pin]
        if cell.gating and pin == roles['out']:
            continue
        if 'function' not in data:
            raise ValueError(f'{cell.name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {parse_function(data["function"])};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, action='append')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--skip', nargs='*', default=[], help='modules that another file models')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # cells the netlists use
    used = set()
    defined = set()
    for path in args.netlist:
        with open(path) as handle:
            text = handle.read()
        defined |= set(re.findall(r'^\s*module\s+(\S+?)\s*[(;]', text, re.M))
        used |= set(INSTANCE.findall(text))
    used -= defined | set(args.skip) | {'module'}

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)

    missing = sorted(used - set(cells))
    if missing:
        print(f'cell_models: FAIL, no Liberty cell for {", ".join(missing[:10])}', file=sys.stderr)
        sys.exit(1)

    models = []
    try:
        for name in sorted(used):
            models.append(model(cells[name]))
    except ValueError as problem:
        print(f'cell_models: FAIL, {problem}', file=sys.stderr)
        sys.exit(1)
    with open(args.output, 'w') as handle:
        handle.write('// Generated by scripts/cell_models.py\n')
        handle.write(''.join(models))
    print(f'cell_models: {len(models)} cells from {len(args.liberty)} Liberty files')


if __name__ == '__main__':
    main()
