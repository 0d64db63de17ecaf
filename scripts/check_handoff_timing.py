#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff_timing.py - top timing view against flat stream timing
# ----------------------------------------------------------------------------
"""Usage:
  check_handoff_timing.py prepare --sdc SDC --netlist V --work DIR --clock-pin PIN
  check_handoff_timing.py plant --liberty LIB --out LIB --pins GLOB --shift PS
  check_handoff_timing.py compare --work DIR --corners C... --tolerance PS

prepare writes what scripts/handoff_port_timing.tcl reads: a copy of the
top's SDC without the stream ports' delays, the parameters of the model
session and a wrapper around the top. compare reads the figures that the
flat and model sessions of each corner wrote (DIR/flat_C.txt, model_C.txt).
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = "u_ed"
WRAPPER = "handoff_wrapper"
VERDICT = "HANDOFF TIMING"


class Failure(Exception):
    pass


# ============================================================================
# Prepare
# ============================================================================
def joined_lines(text):
    """SDC lines with their continuations joined."""
    return re.sub(r"\\\n\s*", " ", text).split("\n")


def one(pattern, lines, what):
    found = [match for match in (re.match(pattern, line.strip()) for line in lines) if match]
    if len(found) != 1:
        raise Failure(f"the SDC has {len(found)} lines that give {what}")
    return found[0]


def top_ports(netlist, top):
    """Port declarations of the top module, in order."""
    declarations, inside = [], False
    with open(netlist) as source:
        for line in source:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\S+)\s*;", line)
                if match:
                    declarations.append(match.groups())
                elif declarations and line.strip():
                    break
    if not declarations:
        raise Failure(f"no ports of {top} in {netlist}")
    return declarations


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.sdc).read_text()
    lines = joined_lines(text)

    core_period = one(r"set core_period\s+(\S+)$", lines, "the core period").group(1)
    core_clock = one(r"create_clock -name (\S+) -period \$core_period\b", lines, "the core clock").group(1)
    forwarded = one(r"create_generated_clock -name (\S+) .*\[get_ports (\S+)\]$", lines, "the forwarded clock")
    driver = one(r"set port_driver\s+(\S+)$", lines, "the port driver").group(1)
    load = one(r"set port_load\s+(\S+)$", lines, "the port load").group(1)
    early = one(r"set_timing_derate -early\s+(\S+)$", lines, "the early derate").group(1)
    late = one(r"set_timing_derate -late\s+(\S+)$", lines, "the late derate").group(1)
    inputs = one(r"set stream_inputs \[get_ports \{([^}]+)\}\]$", lines, "the stream inputs").group(1)
    outputs = one(r"set stream_outputs \[get_ports \{([^}]+)\}\]$", lines, "the stream outputs").group(1)

    delay = re.compile(r"\s*set_(input|output)_delay\s.*\$stream_(inputs|outputs)\s*$")
    kept = [line for line in text.split("\n") if not delay.match(line)]
    removed = len(text.split("\n")) - len(kept)
    if removed != 4:
        raise Failure(f"the SDC has {removed} stream port delay lines, not 4 (-max and -min each way)")
    (work / "flat.sdc").write_text("\n".join(kept))

    parameters = {
        "core_clock": core_clock, "core_period": core_period,
        "forwarded_clock": forwarded.group(1), "forwarded_port": forwarded.group(2),
        "port_driver": driver, "port_load": load, "early_derate": early, "late_derate": late,
        "stream_inputs": inputs, "stream_outputs": outputs,
        "wrapper": WRAPPER, "instance": INSTANCE, "clock_pin": args.clock_pin,
    }
    (work / "parameters.tcl").write_text(
        "".join(f"set {name} {{{value}}}\n" for name, value in parameters.items()))

    declarations = top_ports(args.netlist, args.top)
    names = [name for _, _, name in declarations]
    wrapper = [f"module {WRAPPER} ({', '.join(names)});"]
    wrapper += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in declarations]
    wrapper += [f"  {args.top} {INSTANCE} ("]
    wrapper += [",\n".join(f"    .{name}({name})" for name in names) + ");", "endmodule", ""]
    (work / "wrapper.v").write_text("\n".join(wrapper))
    print(f"prepared {work}: {len(names)} ports, clock {core_clock} at {INSTANCE}/{args.clock_pin}, "
          f"forwarded as {forwarded.group(1)}")


# ============================================================================
# Planted fault
# ============================================================================
def plant(args):
    """Shifts the setup tables of the matching pins."""
    pin, timing_type, changed = None, None, 0
    out = []
    for line in Path(args.liberty).read_text().split("\n"):
        named = re.match(r'\s*pin\("([^"]+)"\)', line)
        if named:
            pin, timing_type = named.group(1), None
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if kind:
            timing_type = kind.group(1)
        if (pin and timing_type == "setup_rising" and fnmatch.fnmatchcase(pin, args.pins)
                and re.match(r'\s*(values\(|")', line)):
            line = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + args.shift:g}", line)
            changed += 1
        out.append(line)
    if not changed:
        raise Failure(f"no setup table of pins {args.pins} in {args.liberty}")
    Path(args.out).write_text("\n".join(out))
    print(f"planted fault: setup of {args.pins} shifted by {args.shift:+g} ps in {changed} table lines, {args.out}")


# ============================================================================
# Compare
# ============================================================================
def read_figures(path):
    """The period, and each port's figures with and without CRPR."""
    if not path.exists():
        raise Failure(f"{path} is missing")
    period, ports, ended = None, {"PORT": {}, "PORT_NO_CRPR": {}}, False
    for line in path.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PERIOD" and len(fields) == 2:
            period = float(fields[1])
        elif fields[0] in ports and len(fields) == 5:
            late, early = (None if value == "none" else float(value) for value in fields[3:5])
            ports[fields[0]][fields[1]] = (fields[2], late, early)
        elif fields[0] == "END":
            ended = True
    if period is None or not ended:
        raise Failure(f"{path} ends early or can't be read")
    if not ports["PORT"] or set(ports["PORT"]) != set(ports["PORT_NO_CRPR"]):
        raise Failure(f"{path} lists no stream ports, or not both sets of figures")
    return period, ports["PORT"], ports["PORT_NO_CRPR"]


def group_of(port):
    match = re.match(r"([sm]_axis_\w)_(\w+?)(\[\d+\])?$", port)
    if not match:
        return re.sub(r"\[\d+\]$", "", port)
    return f"{match.group(1)}_tready" if match.group(2) == "tready" else f"{match.group(1)} data"


# kind, figure index, worst of a group, sign that makes a larger value
# pessimistic
KINDS = {
    "in":  [("setup", 1, max, 1), ("hold", 2, max, 1)],
    "out": [("out max", 1, max, 1), ("out min", 2, min, -1)],
}


def compare(args):
    failures, lines, notes, total = [], [], set(), 0
    errors, credits = [], []
    for corner in args.corners:
        flat_period, flat, plain = read_figures(Path(args.work) / f"flat_{corner}.txt")
        model_period, model, _ = read_figures(Path(args.work) / f"model_{corner}.txt")
        if abs(flat_period - model_period) > 1e-3:
            raise Failure(f"{corner}: periods {flat_period} and {model_period} differ")
        if set(flat) != set(model):
            only = sorted(set(flat) ^ set(model))
            raise Failure(f"{corner}: {len(only)} ports are timed on one side only, {only[:3]}")
        total = len(flat)

        groups = {}
        for port, (direction, *_) in flat.items():
            groups.setdefault((group_of(port), direction), []).append(port)
        for (group, direction), ports in sorted(groups.items()):
            for kind, index, worst, sign in KINDS[direction]:
                rows = [(port, model[port][index], flat[port][index], plain[port][index]) for port in ports]
                # A port that reaches no register is untimed on both sides.
                untimed = [row[0] for row in rows if set(row[1:]) == {None}]
                rows = [row for row in rows if row[0] not in untimed]
                missing = [row[0] for row in rows if None in row[1:]]
                label = f"{corner.upper():3s} {group:16s} {len(ports):4d} {kind:8s}"
                if missing or not rows:
                    why = f"{len(missing)} ports timed on one side only" if missing else "no port timed"
                    failures.append(f"{corner} {group} {kind}: {why}")
                    lines.append(f"{label} {why}: {' '.join(missing[:3])}")
                    continue
                if untimed:
                    notes.add(f"note: {corner.upper()} {group}: untimed on both sides (no load), {' '.join(untimed)}")

                error = [sign * (lib - uncredited) for _, lib, _, uncredited in rows]
                credit = [sign * (uncredited - timed) for _, _, timed, uncredited in rows]
                errors += error
                credits += credit
                verdict = "ok"
                if max(abs(value) for value in error) > args.tolerance:
                    verdict = "over"
                    failures.append(f"{corner} {group} {kind}")
                lines.append(
                    f"{label} lib {worst(row[1] for row in rows):7.1f}  flat {worst(row[2] for row in rows):7.1f}  "
                    f"without CRPR {worst(row[3] for row in rows):7.1f} ps   "
                    f"lib - flat without CRPR {min(error):+5.1f} to {max(error):+5.1f}, "
                    f"CRPR {min(credit):4.1f} to {max(credit):4.1f} ps  {verdict}")

    print("corner group            ports kind     worst figure of the group; per port: the view against flat")
    print("                                       timing without CRPR (positive: the view is pessimistic)")
    print("\n".join(lines + sorted(notes)))
    if failures:
        print(f"{VERDICT} FAIL: {len(failures)} group{'s' if len(failures) != 1 else ''} beyond +/-{args.tolerance:g} ps: {', '.join(failures[:6])}")
        return 1
    print(f"{VERDICT} PASS: {total} stream ports at {', '.join(corner.upper() for corner in args.corners)}, the view within "
          f"{min(errors):+.1f} to {max(errors):+.1f} ps of flat timing without CRPR (bound +/-{args.tolerance:g} ps), "
          f"and pessimistic by the CRPR credit of flat timing, {min(credits):.1f} to {max(credits):.1f} ps")
    return 0


# ============================================================================
# Command line
# ============================================================================
def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--sdc", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", default="allium_ed")
    step.add_argument("--work", required=True)
    step.add_argument("--clock-pin", required=True)

    step = steps.add_parser("plant")
    step.add_argument("--liberty", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--pins", required=True)
    step.add_argument("--shift", type=float, required=True)

    step = steps.add_parser("compare")
    step.add_argument("--work", required=True)
    step.add_argument("--corners", nargs="+", required=True)
    step.add_argument("--tolerance", type=float, required=True)

    args = parser.parse_args(argv)
    try:
        return {"prepare": prepare, "plant": plant, "compare": compare}[args.step](args) or 0
    except (Failure, OSError, ValueError) as error:
        print(f"{VERDICT} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
