"""Proof that endpoints of two netlists compute the same function, with ABC.

flow/lib/eco_stage_patch.py compares endpoints on random words first. Words
find most changed endpoints but prove nothing: an endpoint whose function
changes only where many inputs meet at once can agree on every word. This
module builds both netlists' cones as one and-inverter graph over the same
anchors (register outputs, input ports and ties, by name), ORs the XOR of each
pair of endpoints into one output and asks ABC whether that output can be 1.
Each counterexample is replayed on the graph, the endpoints that it tells
apart are taken out as changed, and the question is asked again, until ABC
answers that the output cannot be 1. Any other answer fails.
"""

import os
import re
import subprocess


class Graph:
    """And-inverter graph: literal 0 is false, 1 true, 2v and 2v+1 variable v."""

    def __init__(self):
        self.nodes = [None]          # variable -> None (constant), ('in', name) or ('and', a, b)
        self.inputs = {}
        self.table = {}

    def input(self, name):
        if name not in self.inputs:
            self.nodes.append(('in', name))
            self.inputs[name] = 2 * (len(self.nodes) - 1)
        return self.inputs[name]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.nodes.append(('and', a, b))
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def values(self, assignment):
        """Bit of every variable under an assignment of the inputs."""
        bits = [0] * len(self.nodes)
        for var in range(1, len(self.nodes)):
            node = self.nodes[var]
            if node[0] == 'in':
                bits[var] = assignment.get(node[1], 0)
            else:
                _, a, b = node
                bits[var] = (bits[a >> 1] ^ (a & 1)) & (bits[b >> 1] ^ (b & 1))
        return bits

    @staticmethod
    def bit(bits, literal):
        return bits[literal >> 1] ^ (literal & 1)

    def write_aiger(self, path, output):
        """Binary AIGER of the cone of one output, inputs first."""
        used = set()
        stack = [output >> 1]
        while stack:
            var = stack.pop()
            if var == 0 or var in used:
                continue
            used.add(var)
            node = self.nodes[var]
            if node[0] == 'and':
                stack.extend((node[1] >> 1, node[2] >> 1))
        inputs = sorted(var for var in used if self.nodes[var][0] == 'in')
        ands = sorted(var for var in used if self.nodes[var][0] == 'and')
        number = {0: 0}
        for index, var in enumerate(inputs + ands, 1):
            number[var] = index

        def literal(lit):
            return 2 * number[lit >> 1] + (lit & 1)

        def encode(value):
            out = bytearray()
            while value & ~0x7f:
                out.append((value & 0x7f) | 0x80)
                value >>= 7
            out.append(value)
            return bytes(out)

        with open(path, 'wb') as handle:
            handle.write(f'aig {len(inputs) + len(ands)} {len(inputs)} 0 1 {len(ands)}\n'.encode())
            handle.write(f'{literal(output)}\n'.encode())
            for var in ands:
                lhs = 2 * number[var]
                a, b = literal(self.nodes[var][1]), literal(self.nodes[var][2])
                high, low = max(a, b), min(a, b)
                if not lhs > high >= low:
                    raise RuntimeError('graph out of order')
                handle.write(encode(lhs - high) + encode(high - low))
        return [self.nodes[var][1] for var in inputs]


class Symbol:
    """A literal of a Graph, under the operators of the Liberty functions."""

    __slots__ = ('graph', 'lit', 'mask')

    def __init__(self, graph, lit, mask):
        self.graph, self.lit, self.mask = graph, lit, mask

    def _lit(self, other):
        if isinstance(other, Symbol):
            return other.lit
        if other == 0:
            return 0
        if other == self.mask:
            return 1
        raise ValueError(f'constant {other} in a cell function')

    def __and__(self, other):
        return Symbol(self.graph, self.graph.conj(self.lit, self._lit(other)), self.mask)

    def __or__(self, other):
        return Symbol(self.graph, self.graph.disj(self.lit, self._lit(other)), self.mask)

    def __xor__(self, other):
        return Symbol(self.graph, self.graph.xor(self.lit, self._lit(other)), self.mask)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def evaluate(netlist, functions, nets, graph, mask, values):
    """Literal of each net in nets, over the anchors as inputs of the graph."""
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            anchor = netlist.anchor(net)
            if anchor is not None:
                if anchor == 'const:0':
                    values[net] = Symbol(graph, 0, mask)
                elif anchor == 'const:1':
                    values[net] = Symbol(graph, 1, mask)
                else:
                    values[net] = Symbol(graph, graph.input(anchor), mask)
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            missing = [input_net for input_net in netlist.inputs[inst].values() if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            words = {name: values[input_net] for name, input_net in netlist.inputs[inst].items()}
            result = functions[netlist.masters[inst]][pin](words)
            if not isinstance(result, Symbol):
                result = Symbol(graph, 1 if result == mask else 0, mask)
            values[net] = result
            stack.pop()
    return values


def prove(old, new, functions, mask, pairs, work, fail, log, rounds=200, abc='yosys-abc'):
    """Names of the pairs (name -> (old net, new net)) that differ."""
    os.makedirs(work, exist_ok=True)
    graph = Graph()
    old_values = evaluate(old, functions, [nets[0] for nets in pairs.values()], graph, mask, {})
    new_values = evaluate(new, functions, [nets[1] for nets in pairs.values()], graph, mask, {})
    miters = {}
    for name, (old_net, new_net) in pairs.items():
        miter = graph.xor(old_values[old_net].lit, new_values[new_net].lit)
        if miter != 0:
            miters[name] = miter
    log(f'{len(pairs)} endpoints to prove, {len(pairs) - len(miters)} equal by structure, '
        f'{len(graph.nodes) - 1} graph nodes')
    differ = []
    for round_number in range(1, rounds + 1):
        if not miters:
            return differ
        output = 0
        for miter in miters.values():
            output = graph.disj(output, miter)
        path = os.path.join(work, 'miter.aig')
        cex = os.path.join(work, 'miter.cex')
        if os.path.exists(cex):
            os.remove(cex)
        names = graph.write_aiger(path, output)
        result = subprocess.run([abc, '-c', f'read_aiger {path}; strash; iprove; write_cex -n {cex}'],
                                capture_output=True, text=True, timeout=3600)
        text = result.stdout + result.stderr
        with open(os.path.join(work, f'abc_{round_number}.log'), 'w') as handle:
            handle.write(text)
        if re.search(r'^UNSATISFIABLE', text, re.M):
            log(f'round {round_number}: the other {len(miters)} endpoints are proved equal')
            return differ
        if not re.search(r'^SATISFIABLE', text, re.M) or not os.path.exists(cex):
            fail(f'ABC neither proved nor refuted the miter in round {round_number}, see {work}')
        assignment = {}
        with open(cex) as handle:
            for line in handle:
                match = re.match(r'^pi(\d+)@0=([01])$', line.strip())
                if match:
                    assignment[names[int(match.group(1))]] = int(match.group(2))
        bits = graph.values(assignment)
        found = sorted(name for name, miter in miters.items() if graph.bit(bits, miter))
        if not found:
            fail(f'the counterexample of round {round_number} tells no endpoint apart, see {work}')
        for name in found:
            del miters[name]
        differ.extend(found)
        log(f'round {round_number}: a counterexample tells {len(found)} endpoints apart: '
            f'{", ".join(found[:5])}{" ..." if len(found) > 5 else ""}')
    fail(f'{rounds} rounds of proof left endpoints undecided')
