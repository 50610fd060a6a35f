#!/usr/bin/env python3
"""Functional patch between the base layout's netlist and a changed netlist from the same synthesis settings.

End points are the inputs of registers, clock gates and macros, and the output ports. Synthesis of a
changed RTL restructures logic well outside the change, so end points are compared by function, not by
structure. An end point takes the changed netlist's cone where a new register lies in its cone, where
only the changed netlist has it, or where its word differs when both netlists are simulated on the same
random words at their registers, macros and ports. A net of that cone whose word some base net already carries is taken from the base, so that only
new logic is added. Random words seldom reach a compare of wide operands, so a match is no proof that an
end point kept its function: equivalence with the changed RTL is proved on the result.

The patch is read by flow/eco.tcl, a line each:

    cell NAME MASTER PIN NET ...              a cell to add, with the net of each signal pin
    flop NAME MASTER D NET QN NET CLK NET     a flip-flop to add, swapped to its scan twin in the layout
    end INSTANCE PIN NET                      an end point of the base that takes another driver

A NET is base:NAME, a net of the base netlist, or new:NAME, a net that the patch adds.
"""
import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# Each register, macro pin and port takes, in each segment of its word, its own density of ones or of
# zeros, since a decoded state or a compare of wide operands is rarely hit at even odds.
DENSITIES = (1, 1, 2, 3, 4, 6)
SEGMENTS = 32
SEGMENT_BITS = 512
WORD_BITS = SEGMENTS * SEGMENT_BITS
MASK = (1 << WORD_BITS) - 1
INSTANCE = re.compile(r'^([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
PORT = re.compile(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$', re.S)


def clean(name):
    return name.strip().lstrip('\\').strip()


def register_name(name):
    """Register names end in the kind of cell that synthesis chose, which an edit may change."""
    return re.sub(r'\$_[A-Z_]+_$', '', name)


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r"v['\1']", expression)
                    functions[cell][pin] = compile(expression, f'{cell}.{pin}', 'eval')
    return functions


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        with open(path) as text:
            body = re.sub(r'/\*.*?\*/', '', text.read(), flags=re.S)
        for statement in body.split(';'):
            statement = statement.strip()
            match = PORT.match(statement)
            if match:
                kind, high, low, names = match.groups()
                for name in names.split(','):
                    name = clean(name)
                    bits = [name] if high is None else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
                    (self.inputs if kind == 'input' else self.outputs).update(bits)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ('module', 'wire', 'assign', 'endmodule'):
                if statement.startswith('assign'):
                    sys.exit(f'eco_cones: {path} has assignments, which are not read')
                continue
            master, name, connections = match.groups()
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                value = value.strip()
                if value.startswith('{'):
                    bits = [clean(bit) for bit in value.strip('{} ').split(',')]
                    for index, net in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = net
                elif value:
                    pins[pin] = clean(value)
            self.cells[clean(name)] = {'master': master, 'pins': pins}
        for name, cell in self.cells.items():
            for pin, net in cell['pins'].items():
                if output_pin(cell['master'], pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name]['master']
        if master.startswith(('DFF', 'SDF')):
            return 'flop'
        if master.startswith('ICG'):
            return 'gate'
        if master.startswith(('fakeram', 'fakeregfile')):
            return 'macro'
        if master.startswith('TIEHI'):
            return 'high'
        if master.startswith('TIELO'):
            return 'low'
        return 'logic'


def output_pin(master, pin):
    if master.startswith(('fakeram', 'fakeregfile')):
        return pin.startswith(('rd_out', 'rdata_out'))
    return pin in ('Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'CON', 'SN')


def random_word(key):
    generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
    segment_mask = (1 << SEGMENT_BITS) - 1
    word = 0
    for segment in range(SEGMENTS):
        bits = segment_mask
        for _ in range(generator.choice(DENSITIES)):
            bits &= generator.getrandbits(SEGMENT_BITS)
        if generator.getrandbits(1):
            bits ^= segment_mask
        word |= bits << (segment * SEGMENT_BITS)
    return word


class Words:
    """The word each net carries when registers, macros and ports hold the same random words in both
    netlists, and the set of those sources that its cone reaches, as a mask over a shared numbering."""

    def __init__(self, netlist, functions, numbering):
        self.netlist = netlist
        self.functions = functions
        self.numbering = numbering
        self.memo = {}
        self.support = {}

    def source(self, net, key):
        index = self.numbering.setdefault(key, len(self.numbering))
        self.support[net] = 1 << index
        return random_word(key)

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net in netlist.inputs:
            word = self.source(net, ('port', net))
        elif net not in netlist.driver:
            sys.exit(f'eco_cones: net {net} has no driver')
        else:
            name, pin = netlist.driver[net]
            cell = netlist.cells[name]
            kind = netlist.kind(name)
            if kind == 'high':
                word = MASK
                self.support[net] = 0
            elif kind == 'low':
                word = 0
                self.support[net] = 0
            elif kind == 'logic':
                function = self.functions.get(cell['master'], {}).get(pin)
                if function is None:
                    sys.exit(f'eco_cones: no function for {cell["master"]} pin {pin}')
                inputs = [(p, n) for p, n in cell['pins'].items() if not output_pin(cell['master'], p)]
                values = {p: self.of(n) for p, n in inputs}
                word = eval(function, {}, {'v': values}) & MASK
                support = 0
                for _, n in inputs:
                    support |= self.support[n]
                self.support[net] = support
            else:
                key = register_name(name) if kind == 'flop' else name
                word = self.source(net, (kind, key, pin))
        self.memo[net] = word
        return word


def end_points(netlist):
    points = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ('flop', 'gate', 'macro'):
            continue
        for pin, net in cell['pins'].items():
            if not output_pin(cell['master'], pin):
                key = (register_name(name) if kind == 'flop' else name, pin)
                points[key] = (name, pin, net)
    for port in netlist.outputs:
        points[('port', port)] = ('port', port, port)
    return points


def shared_prefix(first, second):
    return len(os.path.commonprefix([first, second]))


def main():
    parser = argparse.ArgumentParser(description='functional patch between two flat netlists')
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--inserted-ports', nargs='*', default=[],
                        help='output ports that layout drives anew, such as the scan outputs')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    base = Netlist(args.base)
    changed = Netlist(args.changed)
    numbering = {}
    base_words = Words(base, functions, numbering)
    changed_words = Words(changed, functions, numbering)

    base_points = end_points(base)
    changed_points = end_points(changed)
    lost = sorted(key for key in base_points if key[1] == 'D' and key not in changed_points)
    if lost:
        sys.exit(f'eco_cones: registers that the changed netlist lacks: {lost[:10]}')

    # a base net stands for a new one only with the same word from the same sources
    carriers = defaultdict(list)
    for net in sorted(set(base.driver) | base.inputs):
        carriers[base_words.of(net), base_words.support[net]].append(net)

    new_flops = []
    for key in sorted(changed_points):
        name = changed_points[key][0]
        if key not in base_points and name not in new_flops:
            if changed.kind(name) != 'flop':
                sys.exit(f'eco_cones: {name} is new and not a flip-flop; only new registers are handled')
            new_flops.append(name)
    new_flop_names = set(new_flops)

    reaches = {}

    def reaches_new(net):
        if net not in reaches:
            reaches[net] = False
            driver = changed.driver.get(net)
            if driver and driver[0] in new_flop_names:
                reaches[net] = True
            elif driver and changed.kind(driver[0]) == 'logic':
                cell = changed.cells[driver[0]]
                reaches[net] = any(reaches_new(n) for p, n in cell['pins'].items() if not output_pin(cell['master'], p))
        return reaches[net]

    moved = []
    for key in sorted(changed_points):
        name, pin, net = changed_points[key]
        if key not in base_points or any(fnmatch.fnmatchcase(pin, port) for port in args.inserted_ports):
            continue
        if reaches_new(net) or base_words.of(base_points[key][2]) != changed_words.of(net):
            moved.append(key)

    cells = []
    added = set()
    references = {}

    def reference(net, user):
        if net in references:
            return references[net]
        driver = changed.driver.get(net)
        signature = changed_words.of(net), changed_words.support[net]
        if driver and driver[0] in new_flop_names:
            result = f'new:{net}'
        elif not reaches_new(net) and signature in carriers:
            # a port's own net feeds only its input buffer
            candidates = [candidate for candidate in carriers[signature] if candidate not in base.inputs] or carriers[signature]
            owner = lambda candidate: base.driver[candidate][0] if candidate in base.driver else candidate
            best = max(candidates, key=lambda candidate: shared_prefix(owner(candidate), user))
            result = f'base:{best}'
        elif driver is None or changed.kind(driver[0]) != 'logic':
            sys.exit(f'eco_cones: net {net} matches no base net, and no logic drives it')
        else:
            result = f'new:{net}'
            add_cell(driver[0])
        references[net] = result
        return result

    def add_cell(name):
        if name in added:
            return
        added.add(name)
        cell = changed.cells[name]
        pins = []
        for pin, net in sorted(cell['pins'].items()):
            pins.append((pin, f'new:{net}' if output_pin(cell['master'], pin) else reference(net, name)))
        cells.append((name, cell['master'], pins))

    lines = []
    for name in new_flops:
        pins = changed.cells[name]['pins']
        output = 'QN' if 'QN' in pins else 'Q'
        lines.append(f'flop {name} {changed.cells[name]["master"]} D {reference(pins["D"], name)} '
                     f'{output} new:{pins[output]} CLK {reference(pins["CLK"], name)}')
    for key in moved:
        name, pin, net = changed_points[key]
        if name == 'port':
            sys.exit(f'eco_cones: output port {pin} changes; ports are not handled')
        lines.append(f'end {base_points[key][0]} {pin} {reference(net, name)}')

    with open(args.out, 'w') as patch:
        patch.write(f'# generated by flow/eco_cones.py from {args.base} and {args.changed}\n')
        for name, master, pins in cells:
            patch.write(f'cell {name} {master} ' + ' '.join(f'{pin} {net}' for pin, net in pins) + '\n')
        for line in lines:
            patch.write(line + '\n')
    print(f'eco_cones: {len(moved)} end points change, {len(new_flops)} flip-flops and {len(cells)} cells are added')
    for key in moved:
        print(f'  end point {key[0]} {key[1]}')
    for name in new_flops:
        print(f'  flip-flop {name}')


if __name__ == '__main__':
    main()
