#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design_json.py - design file of a patched source copy
# ----------------------------------------------------------------------------
"""Print the design file of a patched copy of the sources.

Usage: eco_design_json.py DESIGN.json COPY TESTS.txt

Paths under rtl/, tb/, model/ and tests/ are moved into COPY, and the bench
gets one +test= run for each name in TESTS.txt that it does not have yet.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    design_file, copy, tests_file = sys.argv[1:]
    with open(design_file) as handle:
        design = json.load(handle)

    def moved(path):
        if path.split('/')[0] in ('rtl', 'tb', 'model', 'tests'):
            return f'{copy}/{path}'
        return path

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    design['model'] = moved(design['model'])
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    bench['data'] = [moved(path) for path in bench['data']]

    with open(tests_file) as handle:
        names = [line.split('#')[0].strip() for line in handle]
    for name in filter(None, names):
        plusarg = f'+test={name}'
        if plusarg not in bench['plusargs']:
            bench['plusargs'].append(plusarg)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
