#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design_runs.py - design file of a patched copy with several run lists
# ----------------------------------------------------------------------------
"""Print the design file of a patched copy of the sources.

Usage: eco_design_runs.py DESIGN.json COPY TESTS.txt[,TESTS.txt...] CONFIG.toml
                          [--plusarg ARG] [--clock PORT=NS] [--sdc FILE]

Paths under rtl/, tb/, model/ and tests/ are moved into COPY. Each 'add NAME'
line of a TESTS.txt adds a +test=NAME run to the bench, and each 'extra NAME'
line moves that run to the extra bench of CONFIG.toml on the bench's top,
whose runs must be exactly those, on the same files. Several run lists are
read in the order given; '-' reads none.

--plusarg ARG appends ARG to every run of the bench, and every run of
CONFIG.toml's extra benches must carry it too. --clock PORT=NS sets the
period and target of the design's clock on PORT. --sdc FILE names the
flow's constraints.
"""

import json
import sys
import tomllib


def fail(message):
    sys.exit(f"eco_design_runs: {message}")


def main():
    args = sys.argv[1:]
    options = {'--plusarg': None, '--clock': None, '--sdc': None}
    while len(args) > 4 and args[-2] in options:
        options[args[-2]] = args[-1]
        args = args[:-2]
    if len(args) != 4 or any(arg.startswith('--') for arg in args):
        sys.exit(__doc__.strip())
    design_file, copy, tests_files, config_file = args
    lines = []
    try:
        with open(design_file) as handle:
            design = json.load(handle)
        for tests_file in ([] if tests_files == '-' else tests_files.split(',')):
            with open(tests_file) as handle:
                lines += [(tests_file, line.split('#')[0].split()) for line in handle]
        with open(config_file, 'rb') as handle:
            config = tomllib.load(handle)
    except (OSError, ValueError) as error:
        fail(error)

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

    # runs
    extra = []
    for tests_file, words in lines:
        if not words:
            continue
        if len(words) != 2 or words[0] not in ('add', 'extra'):
            fail(f"unparsed line in {tests_file}: {' '.join(words)}")
        plusarg = f'+test={words[1]}'
        if words[0] == 'add':
            if plusarg in bench['plusargs']:
                fail(f'{plusarg} is a run already')
            bench['plusargs'].append(plusarg)
        else:
            if plusarg not in bench['plusargs']:
                fail(f'{plusarg} is no run of {design_file}')
            bench['plusargs'].remove(plusarg)
            extra.append(plusarg)

    # the extra bench of the configuration
    benches = [entry for entry in config.get('extra_bench', []) if entry.get('top') == bench['top']]
    if len(benches) != (1 if extra else 0):
        fail(f"{config_file} has {len(benches)} extra benches on {bench['top']} for {len(extra)} moved runs")
    if extra:
        listed = benches[0]
        names = [path.rsplit('/', 1)[-1] for path in listed.get('files', [])]
        listed_runs = listed.get('plusargs', [])
        if options['--plusarg'] is not None:
            listed_runs = [' '.join(word for word in run.split() if word != options['--plusarg'])
                           for run in listed_runs]
        if sorted(listed_runs) != sorted(extra):
            fail(f"the extra bench runs {listed.get('plusargs')}, not {extra}")
        if names != [path.rsplit('/', 1)[-1] for path in bench['files']]:
            fail(f"the extra bench reads {listed.get('files')}, not the bench's files")

    # a plusarg of every run
    plusarg = options['--plusarg']
    if plusarg is not None:
        if not plusarg.startswith('+') or ' ' in plusarg:
            fail(f'--plusarg {plusarg} is not one plusarg')
        bench['plusargs'] = [f'{run} {plusarg}' for run in bench['plusargs']]
        for entry in config.get('extra_bench', []):
            for run in entry.get('plusargs', []):
                if plusarg not in run.split():
                    fail(f"the extra bench on {entry.get('top')} runs '{run}' without {plusarg}")

    # the period of a clock
    if options['--clock'] is not None:
        port, _, period = options['--clock'].partition('=')
        clocks = [clock for clock in design.get('clocks', []) if clock.get('port') == port]
        try:
            period = float(period)
        except ValueError:
            fail(f"--clock {options['--clock']} gives no period")
        if len(clocks) != 1:
            fail(f'{design_file} has {len(clocks)} clocks on {port}')
        clocks[0]['period_ns'] = period
        clocks[0]['target_ns'] = period

    # the flow's constraints
    if options['--sdc'] is not None:
        if 'flow' not in design:
            fail(f'{design_file} has no flow to name {options["--sdc"]} in')
        design['flow']['sdc'] = [options['--sdc']]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
