#!/usr/bin/env python3
"""Netlist patch of a functional change on the routed design"""

import argparse
import random
import re
import sys
import threading

import numpy

OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_LO', 'L_HI', 'Z'}
CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK', 'GATE_N'}
FOLLOW_PINS = {'RESET_B', 'SCE'}
WIDTH = 262144
BLOCK = 512


# Read a flat netlist
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[^\s;]+)\s*;', re.M)


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.path = path
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, name = match.groups()
            name = name.strip().lstrip('\\')
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports['%s[%d]' % (name, bit)] = direction
        body = text[text.index(');', text.index('module')) + 2:]
        self.cells = {}
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), match.group(2).strip().lstrip('\\'), match.group(3)
            if master in ('wire', 'input', 'output', 'assign', 'module'):
                continue
            self.cells[name] = (master, {pin.group(1): pin.group(2).strip().lstrip('\\') if pin.group(2) else None
                                         for pin in CONNECTION.finditer(pins)})
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = functions
        self.values = {}

    def is_state(self, master):
        return master.startswith('RM_') or '_df' in master or '_sdf' in master or 'slgcp' in master \
            or '_dl' in master

    def is_tie(self, master):
        return master in ('sg13g2_tiehi', 'sg13g2_tielo')

    # Name of the value that a state element, port or constant gives
    def source_key(self, net):
        if net is None or re.match(r"\d+'b", net):
            return 'CONST:' + str(net)
        if net not in self.driver:
            return 'PORT:' + net
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if self.is_tie(master):
            return 'CONST:' + pin
        if self.is_state(master):
            return 'STATE:%s:%s' % (name, pin)
        return None

    # Enable of a register's clock: the product of the clock gates on its path
    def clock_enable(self, net, stimulus):
        enable = MASK
        for _ in range(256):
            if net is None or net not in self.driver:
                return enable
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if 'slgcp' in master:
                enable &= self.value(pins['GATE'], stimulus) | self.value(pins['SCE'], stimulus)
                net = pins['CLK']
            elif 'A' in pins:
                if 'inv' in master:
                    raise SystemExit('inverted clock at %s' % name)
                net = pins['A']
            else:
                raise SystemExit('clock path of %s stops at %s' % (net, name))
        raise SystemExit('clock path of %s does not end' % net)

    # Next state of a register as its clock and data give it
    def next_state(self, name, stimulus):
        master, pins = self.cells[name]
        enable = self.clock_enable(pins['CLK'], stimulus)
        return (self.value(pins['D'], stimulus) & enable) | (stimulus('STATE:%s:Q' % name) & ~enable & MASK), enable

    # Logic depth of a net from the state elements and ports
    def depth(self, net):
        if not hasattr(self, 'depths'):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if current is None or self.source_key(current) is not None:
                self.depths[current] = 0
                stack.pop()
                continue
            name, _ = self.driver[current]
            inputs = [n for p, n in self.cells[name][1].items() if p not in OUTPUTS and n is not None]
            missing = [n for n in inputs if n not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            self.depths[current] = 1 + max([self.depths[n] for n in inputs] or [0])
            stack.pop()
        return self.depths[net]

    # Simulate every net on the shared stimulus
    def value(self, net, stimulus):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.values[current] = stimulus(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            missing = [n for p, n in pins.items() if p not in OUTPUTS and n is not None and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get((master, pin))
            if expression is None:
                raise SystemExit('no function for %s/%s' % (master, pin))
            scope = {p: self.values[n] if n is not None else 0 for p, n in pins.items() if p not in OUTPUTS}
            self.values[current] = eval(expression, {}, scope) & MASK
            stack.pop()
        return self.values[net]


MASK = (1 << WIDTH) - 1

# Scan is held off, as in functional mode
HELD = {'PORT:scan_en', 'PORT:scan_mode'}


# Read the cell functions from the Liberty file
def read_functions(path):
    text = open(path).read()
    functions = {}
    for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
        cell = re.match(r'\s*"?(\w+)"?', chunk).group(1)
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4,8}\}', chunk, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function and 'IQ' not in function.group(1):
                expression = function.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                functions[(cell, pin.group(1))] = compile(expression, cell, 'eval')
    return functions


# Stimulus
# Random words in blocks of different density, and blocks in which every bus holds a small
# number, so that decoders of a few address values are reached as well.
class Stimulus:
    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        self.positions = {}

    # Bit positions that a bus holds in the one-hot blocks, one for each vector
    def position(self, bus, block):
        if (bus, block) not in self.positions:
            generator = random.Random('%s:%s:%d' % (self.seed, bus, block))
            self.positions[(bus, block)] = numpy.frombuffer(generator.randbytes(BLOCK), dtype=numpy.uint8) & 15
        return self.positions[(bus, block)]

    # Vectors in which a bus holds a random word in the mixed blocks
    def mixed(self, bus, block):
        return random.Random('%s:%s:%d:mixed' % (self.seed, bus, block)).getrandbits(BLOCK)

    def __call__(self, key):
        if key in self.cache:
            return self.cache[key]
        if key.startswith('CONST:') or key in HELD:
            value = MASK if key.endswith(("1'b1", 'L_HI')) else 0
            self.cache[key] = value
            return value
        index = re.search(r'\[(\d+)\][^\[]*$', key)
        bus = re.sub(r'\[\d+\]([^\[]*)$', r'\1', key) if index else None
        index = int(index.group(1)) if index else 0
        value = 0
        for block in range(WIDTH // BLOCK):
            generator = random.Random('%s:%s:%d' % (self.seed, key, block))
            kind = block % 8
            if kind < 2 or (kind >= 4 and bus is None):
                bits = generator.getrandbits(BLOCK)
            elif kind < 4:
                bits = generator.getrandbits(BLOCK)
                for _ in range(2):
                    bits = bits & generator.getrandbits(BLOCK) if kind == 2 else bits | generator.getrandbits(BLOCK)
            elif kind < 6:
                # A number below 2^width has random low bits and zero high bits
                width = (2, 6)[kind - 4]
                bits = generator.getrandbits(BLOCK) if index < width else 0
            else:
                # Each bus holds one bit or none, so that decoders of single addresses are
                # reached, or in the mixed blocks a random word in half of the vectors
                hot = numpy.packbits(self.position(bus, block) == index, bitorder='little')
                bits = int.from_bytes(hot.tobytes(), 'little')
                if kind == 7:
                    mixed = self.mixed(bus, block)
                    bits = (bits & ~mixed) | (generator.getrandbits(BLOCK) & mixed)
            value |= bits << (block * BLOCK)
        self.cache[key] = value
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='synthesized netlist of the released RTL')
    parser.add_argument('--changed', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--routed', required=True, help='netlist of the released routed database')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the released routed database')
    parser.add_argument('--reach', type=float, default=150.0,
                        help='largest distance in um from the register that a reused net may be driven')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--differ', default='', help='file of register pins that equivalence found to differ')
    parser.add_argument('--reuse', action='store_true',
                        help='take released nets whose simulated values match for new logic; without it, the '
                             'logic of every changed input is copied whole, down to registers, ports and ties')
    parser.add_argument('--scan-twins', default='sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', default='eco')
    parser.add_argument('--scope', required=True, help='instance paths of the changed modules, separated by commas')
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    print('Reading the netlists')
    base = Netlist(options.base, functions)
    changed = Netlist(options.changed, functions)
    routed = Netlist(options.routed, functions)
    stimulus = Stimulus(options.seed)

    # Read the places of the released cells
    places = {}
    component = re.compile(r'^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000.0
    with open(options.def_file) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            match = component.match(line)
            if match:
                places[match.group(1).replace('\\', '')] = (int(match.group(2)) / units, int(match.group(3)) / units)

    # Values of the routed nets
    # Only nets that synthesis made are offered for reuse, since the buffers that the layout
    # added lie on timed paths of their own.
    by_value = {}
    if options.reuse:
        print('Simulating %d routed nets on %d vectors' % (len(routed.driver), WIDTH))
    for net in routed.driver if options.reuse else []:
        driver = routed.driver[net][0]
        master = routed.cells[driver][0]
        if routed.is_state(master) or routed.is_tie(master) or driver not in base.cells:
            continue
        by_value.setdefault(routed.value(net, stimulus), []).append(net)

    # Pair the clock gates by the registers that they clock
    # Synthesis numbers the gates that it infers, so a gate's name can change with the RTL.
    def gate_keys(netlist):
        keys = {}
        for name, (master, pins) in netlist.cells.items():
            if 'slgcp' in master:
                clocked = frozenset(cell for cell, pin in netlist.loads.get(pins['GCLK'], []))
                keys[clocked] = name
        return keys
    base_gates = gate_keys(base)
    released_name = {}
    for clocked, name in gate_keys(changed).items():
        if not name.startswith('clockgate$') and name in base.cells:
            released_name[name] = name
        elif clocked in base_gates:
            released_name[name] = base_gates[clocked]

    # Find the state elements of the change
    new_cells = set()
    for name, (master, _) in changed.cells.items():
        if not changed.is_state(master):
            continue
        if 'slgcp' in master:
            if name not in released_name:
                new_cells.add(name)
        elif name in base.cells:
            released_name[name] = name
        else:
            new_cells.add(name)
    reported = set()
    if options.differ:
        for line in open(options.differ):
            if line.strip():
                reported.add(tuple(line.split()))

    # Inputs of released state elements whose logic changed
    # An input changes when the simulation tells the two apart, when its new logic reads a new
    # register, or when the equivalence run of the two syntheses reported it.
    print('Comparing the inputs of %d state elements' % len(changed.cells))
    reads_new = {}

    def reaches_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new or current is None:
                stack.pop()
                continue
            key = changed.source_key(current)
            if key is not None:
                reads_new[current] = key.startswith('STATE:') and key.split(':')[1] in new_cells
                stack.pop()
                continue
            name, _ = changed.driver[current]
            inputs = [n for p, n in changed.cells[name][1].items() if p not in OUTPUTS and n is not None]
            missing = [n for n in inputs if n not in reads_new]
            if missing:
                stack.extend(missing)
                continue
            reads_new[current] = any(reads_new[n] for n in inputs)
            stack.pop()
        return reads_new.get(net, False)

    scope = tuple(path + '.' for path in options.scope.split(','))
    endpoints = []
    unchanged_readers = []
    gating_differs = []
    for name, (master, pins) in sorted(changed.cells.items()):
        if not changed.is_state(master) or name in new_cells:
            continue
        if not name.startswith(scope):
            continue
        if released_name.get(name) not in routed.cells:
            raise SystemExit('state element %s of the changed design is not in the routed design' % name)
        routed_name = released_name[name]
        routed_pins = routed.cells[routed_name][1]
        if 'slgcp' in master or '_dl' in master:
            # A released gate's enable is compared through the registers behind it
            continue
        register = '_df' in master
        if register:
            changed_state, changed_enable = changed.next_state(name, stimulus)
            routed_state, routed_enable = routed.next_state(routed_name, stimulus)
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS or pin in CLOCK_PINS or pin in FOLLOW_PINS or pin == 'SCD':
                continue
            why = []
            if register:
                if changed_state != routed_state:
                    why.append('simulation')
                    if changed_enable != routed_enable:
                        gating_differs.append(name)
            elif changed.value(net, stimulus) != routed.value(routed_pins.get(pin), stimulus):
                why.append('simulation')
            if reaches_new(net):
                why.append('new register')
            if (name, pin) in reported:
                why.append('equivalence')
            if why and why != ['new register']:
                endpoints.append((released_name[name], pin, net, why))
            elif why:
                unchanged_readers.append(released_name[name])
    if gating_differs:
        raise SystemExit('the clock enables of changed registers differ: %s' % ' '.join(gating_differs[:8]))
    for port, direction in sorted(changed.ports.items()):
        # The scan outputs are driven by the chains, which the layout stitches
        if port.startswith('scan_out'):
            continue
        if direction == 'output' and changed.value(port, stimulus) != routed.value(port, stimulus):
            raise SystemExit('output %s changes, which the patch does not cover' % port)

    # Build the logic of the changed inputs
    # A net whose values a routed net gives is taken from there; any other net gets a copy of
    # its driver from the changed synthesis.
    added = {}
    tie_count = [0]
    resolved = {}
    follow = []

    def fresh(name):
        stem = re.sub(r'[^A-Za-z0-9_]', '_', name.lstrip('\\')).strip('_')
        candidate = 'eco_' + stem
        while candidate in routed.cells or candidate in added:
            candidate += '_'
        return candidate

    here = [None]
    taps = {}

    # Read a released net through a buffer of its own
    # The buffer sits at the net's driver, so the released net gains one short load and its
    # paths keep their timing, wherever the new logic lies. Loads of new logic straight on
    # released nets had added up to 1.2 mm of wire to them (trial e10).
    def tap(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] not in places:
            return net
        if net not in taps:
            name = 'eco_tap_%d' % len(taps)
            taps[net] = name + '_net'
            added[name] = ('sg13g2_buf_2', {'A': net, 'X': taps[net]})
        return taps[net]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def resolve(net, strict):
        strict = strict or not options.reuse
        if (net, strict) in resolved:
            return resolved[(net, strict)]
        key = changed.source_key(net)
        if key is not None:
            if key.startswith('CONST:'):
                tie_count[0] += 1
                high = key.endswith(("1'b1", 'L_HI'))
                name = 'eco_tie_%d' % tie_count[0]
                out = name + '_net'
                added[name] = ('sg13g2_tiehi' if high else 'sg13g2_tielo', {('L_HI' if high else 'L_LO'): out})
                return out
            if key.startswith('PORT:'):
                resolved[(net, strict)] = net
                return net
            _, name, pin = key.split(':', 2)
            if name in new_cells:
                result = place_state(name, pin)
            else:
                result = tap(routed.cells[released_name[name]][1][pin])
            resolved[(net, strict)] = result
            return result
        value = changed.value(net, stimulus)
        # A released net is taken only where its driver lies near the register that the logic
        # feeds and is no deeper than the new logic would be, since its buffers count as levels too
        if not strict and not reaches_new(net) and value in by_value and here[0] is not None:
            near = [candidate for candidate in by_value[value]
                    if routed.driver[candidate][0] in places
                    and distance(places[routed.driver[candidate][0]], here[0]) <= options.reach
                    and routed.depth(candidate) <= 2 * changed.depth(net) + 2]
            if near:
                resolved[(net, strict)] = tap(min(near, key=routed.depth))
                return resolved[(net, strict)]
        name, out_pin = changed.driver[net]
        master, pins = changed.cells[name]
        copy = fresh(name)
        connections = {}
        out_net = 'eco_net_' + re.sub(r'[^A-Za-z0-9_]', '_', net.lstrip('\\')).strip('_')
        if strict and options.reuse:
            out_net += '_whole'
        resolved[(net, strict)] = out_net
        added[copy] = (master, connections)
        for pin, input_net in pins.items():
            if pin in OUTPUTS:
                if input_net == net:
                    connections[pin] = out_net
            elif input_net is not None:
                connections[pin] = resolve(input_net, strict)
        return out_net

    def place_state(name, pin):
        master, pins = changed.cells[name]
        if name not in added:
            scan = dict(item.split('=') for item in options.scan_twins.split(','))
            new_master = scan.get(master, master)
            copy = name if name not in routed.cells else fresh(name)
            connections = {}
            added[name] = (new_master, connections)
            added_names[name] = copy
            for input_pin, net in pins.items():
                if input_pin in OUTPUTS:
                    connections[input_pin] = 'eco_net_' + re.sub(r'[^A-Za-z0-9_]', '_', net.lstrip('\\')).strip('_')
            for input_pin, net in pins.items():
                if input_pin in OUTPUTS or net is None:
                    continue
                driver = changed.driver.get(net)
                if input_pin in CLOCK_PINS and driver and driver[0] in new_cells:
                    connections[input_pin] = place_state(driver[0], driver[1])
                elif input_pin in CLOCK_PINS or input_pin in FOLLOW_PINS:
                    # Join the net that the same pin of released cells on this net has
                    references = sorted({(released_name[cell], p) for cell, p in changed.loads.get(net, [])
                                         if cell in released_name and p == input_pin})
                    if not references:
                        raise SystemExit('no released cell shares %s/%s' % (name, input_pin))
                    follow.append((name, input_pin, references))
                else:
                    connections[input_pin] = resolve(net, False)
        return added[name][1][pin]

    added_names = {}
    changes = []
    for name, pin, net, why in endpoints:
        here[0] = places.get(name)
        target = resolve(net, 'equivalence' in why)
        current = routed.cells[name][1].get(pin)
        if target != current:
            changes.append((name, pin, current, target, why))
    # A new register's logic is judged from the centre of its module's released registers
    members = {}
    for name in released_name.values():
        if name in places and '_df' in routed.cells[name][0]:
            members.setdefault(name[:name.rfind('.') + 1], []).append(places[name])
    for name in sorted(new_cells):
        group = members.get(name[:name.rfind('.') + 1], [])
        here[0] = (sum(x for x, y in group) / len(group), sum(y for x, y in group) / len(group)) if group else None
        master = changed.cells[name][0]
        first_output = next(p for p in changed.cells[name][1] if p in OUTPUTS)
        place_state(name, first_output)

    # Rename the new state elements in the connection lists
    final_added = {}
    for name, (master, connections) in added.items():
        final_added[added_names.get(name, name)] = (master, connections)

    # Remove released logic left without loads
    loads = {net: len(entries) for net, entries in routed.loads.items()}
    for name, pin, current, target, why in changes:
        if current is not None:
            loads[current] -= 1
    for master, connections in final_added.values():
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads[net] = loads.get(net, 0) + 1
    removed = []
    queue = [net for net, count in loads.items() if count == 0]
    ports = set(routed.ports)
    while queue:
        net = queue.pop()
        if net in ports or net not in routed.driver or loads.get(net, 0) != 0:
            continue
        name, _ = routed.driver[net]
        master, pins = routed.cells[name]
        if routed.is_state(master) or name in removed:
            continue
        if any(loads.get(n, 0) != 0 or n in ports for p, n in pins.items() if p in OUTPUTS and n):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if pin not in OUTPUTS and input_net is not None:
                loads[input_net] -= 1
                if loads[input_net] == 0:
                    queue.append(input_net)

    # Write the patch for the layout
    def quote(text):
        return '{' + text + '}'
    with open(options.tcl, 'w') as out:
        out.write('# Netlist patch, written by derive_patch.py\n')
        out.write('set patch_cells {\n')
        for name, (master, _) in sorted(final_added.items()):
            out.write('  {%s %s}\n' % (quote(name), master))
        out.write('}\nset patch_pins {\n')
        for name, (master, connections) in sorted(final_added.items()):
            for pin, net in sorted(connections.items()):
                out.write('  {%s %s %s}\n' % (quote(name), pin, quote(net)))
        out.write('}\nset patch_follow {\n')
        for name, pin, references in follow:
            out.write('  {%s %s {%s}}\n' % (quote(added_names.get(name, name)), pin,
                                            ' '.join('{%s %s}' % (quote(c), p) for c, p in references)))
        out.write('}\nset patch_endpoints {\n')
        for name, pin, current, target, why in changes:
            out.write('  {%s %s %s}\n' % (quote(name), pin, quote(target)))
        out.write('}\nset patch_removed {\n')
        for name in sorted(removed):
            out.write('  %s\n' % quote(name))
        out.write('}\n')

    # Report
    from collections import Counter
    scan = set(options.scan_twins.replace('=', ',').split(','))
    with open(options.report, 'w') as out:
        out.write('Netlist patch of the changed RTL on %s\n\n' % options.routed)
        out.write('Inputs compared on %d vectors; changed inputs %d, reconnected %d\n' %
                  (WIDTH, len(endpoints), len(changes)))
        for name, pin, current, target, why in changes:
            out.write('  reconnect %s/%s from %s to %s (%s)\n' % (name, pin, current, target, ', '.join(why)))
        out.write('Inputs that read a new register in the changed synthesis, with no difference seen: %d\n' % len(unchanged_readers))
        out.write('\nCells added: %d\n' % len(final_added))
        for master, count in sorted(Counter(m for m, _ in final_added.values()).items()):
            out.write('  %-22s %d\n' % (master, count))
        out.write('Released nets read through a buffer of their own: %d\n' % len(taps))
        out.write('New state elements: %d\n' % len(new_cells))
        for name in sorted(new_cells):
            out.write('  %s\n' % name)
        out.write('Pins that join a released net at placement: %d\n' % len(follow))
        out.write('\nCells removed: %d\n' % len(removed))
        for master, count in sorted(Counter(routed.cells[n][0] for n in removed).items()):
            out.write('  %-22s %d\n' % (master, count))
    print('Patch: %d cells added, %d removed, %d inputs reconnected' % (len(final_added), len(removed), len(changes)))


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    threading.stack_size(256 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
