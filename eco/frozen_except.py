#!/usr/bin/env python3
"""Write the cells that the netlist patch removes into the ECO's [frozen] exceptions

Sign-off's frozen check fails on a released cell that is missing from the final layout.
The patch takes out released logic that the change leaves without loads, so those cells
are the only exceptions: the check does not count fill, and fails on an exception that
matches no change (FILLER_* on trial e15). This script reads
the patch that eco/derive_patch.py wrote and rewrites the except list of the [frozen]
table in the sign-off configuration; --check only compares and exits 1 on a difference.
"""

import argparse
import re
import sys


def removed_cells(patch):
    text = open(patch).read()
    match = re.search(r'^set patch_removed \{\n(.*?)^\}', text, re.S | re.M)
    if not match:
        raise SystemExit('%s has no patch_removed list' % patch)
    names = re.findall(r'\{([^{}]+)\}', match.group(1))
    if not names:
        raise SystemExit('%s removes no cell, which this change does' % patch)
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patch', help='patch.tcl written by eco/derive_patch.py')
    parser.add_argument('config', help='sign-off configuration with a [frozen] table')
    parser.add_argument('--check', action='store_true', help='compare only')
    options = parser.parse_args()

    names = removed_cells(options.patch)
    lines = ['except = [']
    for name in names:
        lines.append('  "%s",' % name)
    lines.append(']')
    block = '\n'.join(lines)

    text = open(options.config).read()
    pattern = re.compile(r'^except = \[.*?\]$', re.S | re.M)
    frozen = text.find('[frozen]')
    match = pattern.search(text, frozen) if frozen >= 0 else None
    if not match:
        raise SystemExit('%s has no except list under [frozen]' % options.config)
    updated = text[:match.start()] + block + text[match.end():]
    if options.check:
        if updated != text:
            print('%s: the except list differs from the %d cells that %s removes' %
                  (options.config, len(names), options.patch))
            sys.exit(1)
        print('%s: the except list names the %d cells that the patch removes' % (options.config, len(names)))
        return
    with open(options.config, 'w') as stream:
        stream.write(updated)
    print('%s: except list written with %d removed cells' % (options.config, len(names)))


if __name__ == '__main__':
    main()
