#!/usr/bin/env python3
"""Bad inputs for the ECO's proof

swap: copy a netlist with the data inputs of two read-data registers swapped, which the
proof against the RTL must refuse. scan: copy a netlist with one scan flop's select tied
high, which eco/proof_netlists.py must refuse before any proof.
"""

import re
import sys

DECLARATION = re.compile(r'^\s*sg13g2_\w+\s+(\\\S+|[^\s(]+)\s*\(')


def blocks(lines):
    """Start and end line of each instance, by name"""
    found = {}
    start = None
    name = None
    for number, line in enumerate(lines):
        match = DECLARATION.match(line)
        if match and start is None:
            start, name = number, match.group(1).lstrip('\\')
        if start is not None and line.rstrip().endswith(');'):
            found[name] = (start, number)
            start = None
    return found


def main():
    kind, source, target = sys.argv[1:4]
    lines = open(source).read().split('\n')
    found = blocks(lines)
    if kind == 'swap':
        names = [sorted(n for n in found if n.startswith('u_axi.u_regs.rdata[%d]$' % bit)) for bit in (0, 1)]
        if not names[0] or not names[1]:
            raise SystemExit('no read-data registers 0 and 1 in %s' % source)
        nets = []
        for name in (names[0][0], names[1][0]):
            first, last = found[name]
            text = '\n'.join(lines[first:last + 1])
            match = re.search(r'\.D\((\\\S+\s|[^()\s]+)\)', text)
            nets.append((first, last, match.group(1)))
        for (first, last, net), (_, _, other) in zip(nets, reversed(nets)):
            for number in range(first, last + 1):
                lines[number] = lines[number].replace('.D(%s)' % net, '.D(%s)' % other)
        print('swapped the data inputs of %s and %s' % (names[0][0], names[1][0]))
    elif kind == 'scan':
        name = next(n for n in sorted(found) if n.startswith('u_axi.u_regs.rdata['))
        first, last = found[name]
        for number in range(first, last + 1):
            lines[number] = re.sub(r'\.SCE\((\\\S+\s|[^()\s]+)\)', ".SCE(1'b1)", lines[number])
        print('tied the scan select of %s high' % name)
    else:
        raise SystemExit('unknown kind %s' % kind)
    open(target, 'w').write('\n'.join(lines))


if __name__ == '__main__':
    main()
