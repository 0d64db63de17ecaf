#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_net_breakdown.py - changed nets of an ECO by class
# ----------------------------------------------------------------------------
"""Compare the start and ECO DEFs of a layout and count the nets that the ECO
rerouted: new nets, existing nets whose connections changed (by the kind of
their driver and of the pins that changed), and neighbours whose wiring alone
changed. The counts are a diagnosis of the ECO stage; sign-off's goals judge
the layout."""

import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def read_def(path):
    """Masters of the components and, for each net, its pins and wiring."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                name = statement[1]
                pins = set()
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.add((statement[index + 1], statement[index + 2]))
                    index += 4
                if index < len(statement) and statement[index] == "(":
                    raise ValueError(f"{path}: net {name} is not parsed")
                wiring = " ".join(statement[index:])
                nets[name] = (frozenset(pins), wiring)
            statement = []
    if not masters or not nets:
        raise ValueError(f"{path}: no components or nets")
    return masters, nets


def driver(pins, masters):
    for inst, pin in pins:
        if inst == "PIN":
            continue
        if pin in OUTPUTS:
            return inst, pin
    return None


def classify_changed(old_pins, new_pins, start_masters, end_masters):
    changed = old_pins ^ new_pins
    names = {pin for _, pin in changed}
    if "CLK" in names:
        return "clock leaf"
    if names & {"SI", "SE"}:
        return "scan link or enable"
    source = driver(old_pins, start_masters)
    if source is not None:
        master = start_masters.get(source[0], "")
        if REGISTER.match(master):
            return "register output"
        if BUFFER.match(master):
            if any(pin == "SI" for _, pin in old_pins):
                return "buffer shared with a scan input"
            return "buffer output"
    registers_d = [inst for inst, pin in changed
                   if pin == "D" and REGISTER.match(end_masters.get(inst, start_masters.get(inst, "")))]
    if registers_d:
        return "register input"
    return "logic output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("end", help="DEF of the ECO's layout")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the ECO's own cells")
    args = parser.parse_args()

    start_masters, start_nets = read_def(args.start)
    end_masters, end_nets = read_def(args.end)

    classes = collections.Counter()
    for name, (pins, wiring) in end_nets.items():
        if name not in start_nets:
            source = driver(pins, end_masters)
            if source is not None and (source[0].startswith(args.prefix)
                                       or REGISTER.match(end_masters.get(source[0], ""))):
                classes["new: ECO cells"] += 1
            elif source is not None and source[0] not in start_masters:
                classes["new: repair buffers"] += 1
            else:
                classes["new: other"] += 1
            continue
        old_pins, old_wiring = start_nets[name]
        if old_pins != pins:
            classes["changed: " + classify_changed(old_pins, pins, start_masters, end_masters)] += 1
        elif old_wiring != wiring:
            classes["neighbour: wiring only"] += 1
    removed = sum(1 for name in start_nets if name not in end_nets)

    total = sum(classes.values())
    width = max(len(name) for name in classes) if classes else 10
    for name in sorted(classes):
        print(f"{name:<{width}}  {classes[name]:>6}")
    print(f"{'nets removed':<{width}}  {removed:>6}")
    print(f"{'nets rerouted':<{width}}  {total:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
