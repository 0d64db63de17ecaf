#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_compare.py - routing findings of an ECO against its start
# ----------------------------------------------------------------------------
"""Usage: drc_compare.py START.rpt ECO.rpt

Each finding (type, sources, box and layer) of the ECO's report must be in
the start's report, or the comparison fails and lists the new ones. A
report that is missing counts as failed.
"""

import re
import sys


def findings(path):
    text = open(path).read()
    found = set()
    for block in re.split(r'^(?=violation type:)', text, flags=re.M):
        if not block.strip():
            continue
        if not block.startswith('violation type:'):
            sys.exit(f'drc_compare: unparsed text in {path}: {block.strip()[:60]}')
        found.add(' '.join(block.split()))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    try:
        start, eco = findings(sys.argv[1]), findings(sys.argv[2])
    except OSError as error:
        sys.exit(f'drc_compare: {error}')
    new = sorted(eco - start)
    for finding in new:
        print(f'new: {finding}')
    print(f'DRC COMPARE {"FAIL" if new else "PASS"}: {len(eco)} findings in the ECO, {len(start)} at the start,'
          f' {len(new)} new')
    sys.exit(1 if new else 0)


if __name__ == '__main__':
    main()
