#!/usr/bin/env python3
"""Netlists for the proof of the ECO with scan held off

The ECO's layout netlist is proved in two steps, as the release's is: the scan-swapped
synthesis of the changed RTL against the RTL, then the layout netlist against that
synthesis, register by register. Two things keep the second step from pairing registers
by name, and this script takes them out of copies of both netlists:

- Synthesis numbers the clock gates that it infers, so the changed RTL's synthesis gives
  many released gates other numbers than the release's synthesis, whose names the layout
  keeps. Each gate of the layout (and each copy that the clock trunk made of it) takes
  the name of the gate of the new synthesis that clocks the same registers.
- The layout's scan chains, with their lockup latches, have no counterpart in a
  synthesis that is not stitched. With scan_en held at 0 a scan flop takes its D input
  and no scan input is seen, so every scan input is tied to 0 and the lockup latches,
  which only feed scan inputs, are left out. The script first checks that the scan
  enable of every scan flop comes from the scan_en port through buffers and pairs of
  inverters, and stops if one does not, since only then does holding the port at 0 hold
  every flop's select at 0.

Instance names and scan inputs are all that change; the report lists every renamed gate.
"""

import argparse
import re
import sys

DECLARATION = re.compile(r'^(\s*)(sg13g2_\w+)\s+(\\\S+|[^\s(]+)(\s*\()')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
MAX_DEPTH = 32


def read(path):
    """Instances as (master, name, {pin: net}), in order, with the text of each"""
    cells = []
    current = None
    with open(path) as stream:
        for line in stream:
            match = DECLARATION.match(line)
            if match and current is None:
                current = [match.group(2), match.group(3).strip(), [line]]
                if line.rstrip().endswith(');'):
                    cells.append(current)
                    current = None
                continue
            if current is not None:
                current[2].append(line)
                if line.rstrip().endswith(');'):
                    cells.append(current)
                    current = None
    result = []
    for master, name, lines in cells:
        pins = {pin: (net or '').strip().lstrip('\\') for pin, net in CONNECTION.findall(''.join(lines))}
        # Names are compared without the escape that some writers give them
        result.append((master, name.lstrip('\\'), pins))
    return result


def gate_registers(cells):
    """Registers behind each clock gate of a netlist with no clock tree"""
    clocked = {}
    for master, name, pins in cells:
        if 'slgcp' not in master and pins.get('CLK'):
            clocked.setdefault(pins['CLK'], set()).add(name)
    return {name: frozenset(clocked.get(pins.get('GCLK'), ())) for master, name, pins in cells
            if 'slgcp' in master}


def check_scan_enables(cells, label):
    """Every scan flop's scan enable must come from scan_en through buffers and pairs of inverters"""
    drivers = {}
    for master, name, pins in cells:
        if master.startswith('sg13g2_buf_') and pins.get('X'):
            drivers[pins['X']] = (pins.get('A'), 0)
        elif master.startswith('sg13g2_inv_') and pins.get('Y'):
            drivers[pins['Y']] = (pins.get('A'), 1)
        elif pins.get('X') or pins.get('Y'):
            drivers[pins.get('X') or pins.get('Y')] = None
    flops = 0
    for master, name, pins in cells:
        if not master.startswith('sg13g2_sdf'):
            continue
        flops += 1
        net = pins.get('SCE')
        inversions = 0
        for _ in range(MAX_DEPTH):
            if net == 'scan_en':
                break
            if net not in drivers or drivers[net] is None:
                raise SystemExit('%s: the scan enable of %s comes from %s, not from scan_en through buffers'
                                 % (label, name, net))
            net, inverts = drivers[net]
            inversions += inverts
        else:
            raise SystemExit('%s: the scan enable of %s is over %d cells deep' % (label, name, MAX_DEPTH))
        if inversions % 2:
            raise SystemExit('%s: the scan enable of %s is scan_en inverted' % (label, name))
    if flops == 0:
        raise SystemExit('%s has no scan flop' % label)
    return flops


def write(path, source, renames):
    """Copy a netlist with gates renamed, scan inputs tied to 0 and lockup latches left out"""
    scan_inputs = 0
    latches = 0
    skipping = False
    with open(source) as stream, open(path, 'w') as out:
        for line in stream:
            if skipping:
                if line.rstrip().endswith(');'):
                    skipping = False
                continue
            match = DECLARATION.match(line)
            if match:
                master, name = match.group(2), match.group(3).strip().lstrip('\\')
                if master.startswith('sg13g2_dl') and name.startswith('scan_lockup_'):
                    latches += 1
                    skipping = not line.rstrip().endswith(');')
                    continue
                if name in renames:
                    new = renames[name]
                    if not re.match(r'^[A-Za-z_][A-Za-z0-9_]*$', new):
                        new = '\\' + new + ' '
                    line = line[:match.start(3)] + new + line[match.end(3):]
            line, count = re.subn(r"\.SCD\((\\\S+\s|[^()\s]+)?\s*\)", ".SCD(1'b0)", line)
            scan_inputs += count
            out.write(line)
    return scan_inputs, latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--golden', required=True, help='scan-swapped synthesis of the changed RTL')
    parser.add_argument('--base', required=True, help="the release's synthesis, whose gate names the layout keeps")
    parser.add_argument('--candidate', required=True, help="the ECO layout's netlist")
    parser.add_argument('--out-golden', required=True)
    parser.add_argument('--out-candidate', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    golden = read(options.golden)
    base = read(options.base)
    candidate = read(options.candidate)
    golden_flops = check_scan_enables(golden, options.golden)
    candidate_flops = check_scan_enables(candidate, options.candidate)

    # Pair the release's gates with the new synthesis's by the registers that they clock
    golden_gates = gate_registers(golden)
    base_gates = gate_registers(base)
    by_registers = {}
    for name, registers in golden_gates.items():
        if registers:
            by_registers.setdefault(registers, []).append(name)
    renames = {}
    unpaired = []
    for name, registers in base_gates.items():
        partners = by_registers.get(registers, [])
        if len(partners) != 1:
            if registers:
                unpaired.append(name)
            continue
        if partners[0] != name:
            renames[name] = partners[0]
    candidate_names = {name for master, name, pins in candidate}
    # A gate that the patch added keeps the name of its copy in the new synthesis
    for name in golden_gates:
        stem = 'eco_' + re.sub(r'[^A-Za-z0-9_]', '_', name).strip('_')
        if stem in candidate_names:
            renames[stem] = name
    # Copies that the clock trunk made of a gate follow it
    copy = re.compile(r'^(.*?)(_copy_\d+)$')
    layout_renames = {}
    for master, name, pins in candidate:
        if 'slgcp' not in master:
            continue
        if name in renames:
            layout_renames[name] = renames[name]
            continue
        match = copy.match(name)
        if match and match.group(1) in renames:
            layout_renames[name] = renames[match.group(1)] + match.group(2)
    taken = candidate_names - set(layout_renames)
    clashes = [new for new in layout_renames.values() if new in taken]
    if clashes:
        raise SystemExit('renamed gates would clash with names of the layout: %s' % ' '.join(clashes[:5]))

    golden_inputs, golden_latches = write(options.out_golden, options.golden, {})
    candidate_inputs, candidate_latches = write(options.out_candidate, options.candidate, layout_renames)
    with open(options.report, 'w') as out:
        out.write('Netlists for the proof with scan held off, written by eco/proof_netlists.py\n')
        out.write('golden %s: %d scan flops, %d scan inputs tied to 0, %d lockup latches left out\n'
                  % (options.golden, golden_flops, golden_inputs, golden_latches))
        out.write('candidate %s: %d scan flops, %d scan inputs tied to 0, %d lockup latches left out\n'
                  % (options.candidate, candidate_flops, candidate_inputs, candidate_latches))
        out.write('scan enables: every scan flop of both is driven from scan_en through buffers and pairs of inverters\n')
        out.write('gates of the release paired with the new synthesis by their registers: %d renamed, '
                  '%d with no single partner\n' % (len(renames), len(unpaired)))
        out.write('gates of the layout renamed, copies included: %d\n' % len(layout_renames))
        for old, new in sorted(layout_renames.items()):
            out.write('  %s -> %s\n' % (old, new))
        for name in sorted(unpaired):
            out.write('  no single partner: %s\n' % name)
    print('proof netlists: %d layout gates renamed, %d scan inputs tied to 0 in the layout, %d lockup latches '
          'left out' % (len(layout_renames), candidate_inputs, candidate_latches))


if __name__ == '__main__':
    main()
