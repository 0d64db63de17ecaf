#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py - outline and pins of an abstract against a reference
# ----------------------------------------------------------------------------
"""Usage: lef_pins.py summary LEF MACRO > REFERENCE
       lef_pins.py check LEF MACRO REFERENCE

summary prints the macro's SIZE and, for each pin in the order of the LEF,
its direction, use and every port shape, one line each. check fails unless
the LEF's summary equals REFERENCE line for line; obstructions are not
compared.
"""

import sys


def fail(message):
    sys.exit(f'LEF PINS FAIL: {message}')


def summary(path, macro):
    try:
        words = open(path).read().split()
    except OSError as error:
        fail(str(error))
    lines = []
    index = 0
    while index < len(words) and words[index:index + 2] != ['MACRO', macro]:
        index += 1
    if index == len(words):
        fail(f'{path} has no MACRO {macro}')
    pin = None
    layer = None
    while index < len(words):
        word = words[index]
        if pin is None and word == 'SIZE':
            lines.append(' '.join(words[index:index + 4]))
            index += 4
        elif pin is None and word == 'PIN':
            pin = words[index + 1]
            lines.append(f'PIN {pin}')
            index += 2
        elif pin is not None and word in ('DIRECTION', 'USE'):
            lines.append(f'  {pin} {word} {words[index + 1]}')
            index += 2
        elif pin is not None and word == 'LAYER':
            layer = words[index + 1]
            index += 3
        elif pin is not None and word == 'RECT':
            lines.append(f'  {pin} {layer} RECT ' + ' '.join(words[index + 1:index + 5]))
            index += 6
        elif pin is not None and word == 'END' and index + 1 < len(words) and words[index + 1] == pin:
            pin = None
            index += 2
        elif pin is None and word == 'END' and index + 1 < len(words) and words[index + 1] == macro:
            break
        else:
            index += 1
    else:
        fail(f'{path}: MACRO {macro} does not end')
    if not any(line.startswith('SIZE') for line in lines):
        fail(f'{path}: MACRO {macro} has no SIZE')
    if not any(line.startswith('PIN') for line in lines):
        fail(f'{path}: MACRO {macro} has no PIN')
    return lines


def main():
    args = sys.argv[1:]
    if len(args) == 3 and args[0] == 'summary':
        print('\n'.join(summary(args[1], args[2])))
        return
    if len(args) != 4 or args[0] != 'check':
        sys.exit(__doc__.strip())
    have = summary(args[1], args[2])
    try:
        want = [line for line in open(args[3]).read().splitlines() if line and not line.startswith('#')]
    except OSError as error:
        fail(str(error))
    for number, (line_have, line_want) in enumerate(zip(have, want), 1):
        if line_have != line_want:
            fail(f'line {number} of the summary: {line_have!r}, reference {line_want!r}')
    if len(have) != len(want):
        fail(f'{len(have)} summary lines, reference {len(want)}')
    pins = sum(line.startswith('PIN') for line in have)
    print(f'LEF PINS PASS: {args[1]} has the reference size and {pins} pins, in order')


if __name__ == '__main__':
    main()
