#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_drop_port.py - an output port made an internal wire
# ----------------------------------------------------------------------------
"""Usage: netlist_drop_port.py NETLIST.v MODULE PORT > OUT.v

The port leaves the module's port list and its declaration becomes a wire,
so that an equivalence check compares the rest. Exactly one declaration
must be found.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    path, module, port = sys.argv[1:]
    text = open(path).read()
    header = re.search(rf'^module {module}\s*\((.*?)\);', text, re.S | re.M)
    if not header:
        sys.exit(f'netlist_drop_port: no module {module} in {path}')
    names = [name.strip() for name in header.group(1).split(',')]
    if names.count(port) != 1:
        sys.exit(f'netlist_drop_port: {port} is not a port of {module}')
    names.remove(port)
    text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]
    text, count = re.subn(rf'^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){port};', rf'\1wire\2{port};', text, flags=re.M)
    if count != 1:
        sys.exit(f'netlist_drop_port: {count} declarations of {port}')
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
