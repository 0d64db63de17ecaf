#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpts.py - short excerpts of both levels' sign-off
# ----------------------------------------------------------------------------
"""Usage: signoff_excerpts.py --part-signoff DIR --top-signoff DIR --checks DIR --halo FILE
                           --out RST [--run NAME] [--build DIR]

Collects the verdicts, the slack of each mode and corner, the IR drop of
every rail, the routed halo check and the flat clock figures of the last
sign-off into one reST page. Fails when a report or any of these sections
is missing or can't be parsed. A path into the build folder is printed
relative to it, as --build names it, whatever the folder's real place.
"""

import argparse
import json
import os
import re
import sys
import textwrap

GENERATOR = "scripts/signoff_excerpts.py"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLAT_RUNS = (("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "hold"),
             ("shift", "SS", "setup"), ("shift", "SS", "hold"), ("shift", "FF", "hold"))


class Missing(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Missing(str(error))


def load(path):
    try:
        report = json.loads(read(path))
    except ValueError as error:
        raise Missing(f"{path}: {error}")
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            raise Missing(f"{path} has no {key}")
    return report


def relative(text, build):
    root = os.path.realpath(build)
    return re.sub(rf"{re.escape(root)}(?=/|\b)", build.rstrip("/"), text)


def verdict(report, build):
    """The verdict line in sign-off's own form, and each failed check with
    its failed items."""
    by_status = {}
    for name, check in report["checks"].items():
        by_status.setdefault(check["status"], []).append(name)
    if not by_status:
        raise Missing(f"the report of {report['name']} holds no check")
    unknown = set(by_status) - {"pass", "fail", "error", "open", "n/a"}
    if unknown:
        raise Missing(f"the report of {report['name']} has checks of status {', '.join(sorted(unknown))}")
    failed = by_status.get("fail", []) + by_status.get("error", [])
    parts = [f"{len(by_status.get('pass', []))} passed"]
    if failed:
        parts.append(f"failed: {', '.join(failed)}")
    if by_status.get("open"):
        parts.append(f"open: {', '.join(by_status['open'])}")
    if by_status.get("n/a"):
        parts.append(f"not applicable: {', '.join(by_status['n/a'])}")
    state = "" if report["verdict"] == "PASS" else " (not signed off)"
    lines = [f"SIGNOFF {report['verdict']} {report['name']}{state}: " + "; ".join(parts)]
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(map(str, report["not_run"])))
    for name in failed + by_status.get("open", []):
        items = report["checks"][name].get("items", [])
        passed = sum(1 for entry in items if entry["status"] == "pass")
        lines.append(f"{report['checks'][name]['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        lines += [f"        {entry['status']} {entry['name']}: {relative(entry['text'], build)}"
                  for entry in items if entry["status"] in ("fail", "error")]
    return lines


def slack_rows(reports):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for report in reports:
                for kind in ("setup", "hold"):
                    key = f"{kind}_slack_{mode}_{corner}_ns"
                    if key not in report["figures"]:
                        raise Missing(f"the report of {report['name']} has no {key}")
                    row.append(f"{report['figures'][key] * 1000:+.1f}")
            rows.append(row)
    return rows


def flat_rows(checks):
    rows = []
    for mode, corner, kind in FLAT_RUNS:
        text = read(f"{checks}/flat_{mode}_{corner}_{kind}.log")
        found = re.search(rf"^FLAT {mode} {corner} {kind}\s+WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps", text, re.M)
        result = re.search(r"^FLAT TIMING (PASS|FAIL).*$", text, re.M)
        if not found or not result:
            raise Missing(f"{checks}/flat_{mode}_{corner}_{kind}.log has no FLAT line for {mode} {corner} {kind}")
        rows.append([mode, corner, kind, f"{float(found.group(1)):+.1f}", found.group(2), result.group(1)])
    return rows


def ir_rows(reports, checks):
    sums = {}
    for line in read(f"{checks}/ir_sum.txt").splitlines():
        words = line.split()
        if len(words) >= 6 and re.match(r"-?[\d.]+$", words[1]):
            sums[words[0]] = words[1:6]
    if not sums:
        raise Missing(f"{checks}/ir_sum.txt has no rail")
    for report in reports:
        if not report["checks"].get("ir", {}).get("items"):
            raise Missing(f"the report of {report['name']} has no IR check")
    rows = []
    for net in sums:
        if not any(item["name"] == f"drop/{net}" for report in reports for item in report["checks"]["ir"]["items"]):
            raise Missing(f"no report gives the drop of {net}")
        row = [f"``{net}``"]
        for report in reports:
            entry = next((item for item in report["checks"].get("ir", {}).get("items", [])
                          if item["name"] == f"drop/{net}"), None)
            if entry is None:
                row += ["", ""]
                continue
            found = re.match(r"(-?[\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", entry["text"])
            if not found:
                raise Missing(f"unparsed IR item of {report['name']}: {entry['text']}")
            row += [f"{float(found.group(1)):.2f}% ({found.group(3)} mV)", found.group(4)]
        partition, top, total, limit, state = sums[net]
        row += [f"{float(total):.2f}%", f"{float(limit):.2f}%", state]
        rows.append(row)
    return rows, re.search(r"^IR SUM (PASS|FAIL).*$", read(f"{checks}/ir_sum.txt"), re.M)


def table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if side == "l" else str(value).rjust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def code(lines):
    return ".. code-block:: text\n\n" + "\n".join(f"   {line}" for line in lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 78) + "\n\n"


def section(title):
    return f"{title}\n{'=' * len(title)}\n\n"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--halo", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--build", default="build")
    args = parser.parse_args(argv[1:])

    try:
        part = load(f"{args.part_signoff}/report.json")
        top = load(f"{args.top_signoff}/report.json")
        reports = (part, top)
        verdicts = verdict(part, args.build) + verdict(top, args.build)
        slacks = slack_rows(reports)
        flats = flat_rows(args.checks)
        irs, ir_result = ir_rows(reports, args.checks)
        if not ir_result:
            raise Missing(f"{args.checks}/ir_sum.txt has no IR SUM line")
        halo = read(args.halo).splitlines()
        if not any(re.match(r"HALO (PASS|FAIL)", line) for line in halo):
            raise Missing(f"{args.halo} has no HALO line")
        clock = read(f"{args.checks}/clock_tree.log")
        insertion = re.search(r"^insertion\s+([\d.]+) ps \(limit ([\d.]+)\)", clock, re.M)
        skew = re.search(r"^skew\s+([\d.]+) ps \(limit ([\d.]+)\)", clock, re.M)
        clock_result = re.search(r"^CLOCK TREE (PASS|FAIL).*$", clock, re.M)
        if not (insertion and skew and clock_result):
            raise Missing(f"{args.checks}/clock_tree.log has no insertion, skew or verdict line")
        levels = [line for line in clock.splitlines()
                  if re.match(r"(level|top|u_\w+)\s", line) and not line.startswith("  ")]
    except Missing as error:
        print(f"EXCERPTS FAIL: {error}")
        return 1

    run = f"run {args.run}" if args.run else "the last run"
    title = f"Sign-off excerpts, {run}"
    name = args.out.rsplit("/", 1)[-1]
    rule = "-" * 76
    text = [f"..\n   {rule}\n   {name} - sign-off excerpts, generated by {GENERATOR}\n   {rule}\n\n",
            f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n",
            paragraph(f"These excerpts are taken from the sign-off reports of {part['name']} and "
                      f"{top['name']} and from the project's own checks on the same build ({run}). "
                      "Paths that touch the SRAMs rest on their typical-only views, and the power and IR "
                      "figures on the macros' stated power, so those figures are estimates."),
            section("Verdicts"), code(verdicts), "\n",
            section("Slack by mode and corner"),
            paragraph("The worst slack of each level in sign-off, in ps, is given below. Each level is "
                      "timed on its own, the top with the partitions' and the PLL's timing views."),
            table(["Mode", "Corner", f"{part['name']} setup", "hold", f"{top['name']} setup", "hold"],
                  slacks, "llrrrr") + "\n\n",
            paragraph("The flat timing of both levels together, on the extracted netlists of both, is "
                      "given below in ps."),
            table(["Mode", "Corner", "Check", "WNS", "TNS", "Result"], flats, "lllrrl") + "\n\n",
            section("IR drop"),
            paragraph("The static drop of each rail at each level, the worst instance, and the sum of the "
                      "two levels against the core budget are given below. The PLL rails exist at the "
                      "top only, and their drop is read at the PLL's supply pins."),
            table(["Rail", part["name"], "at", top["name"], "at", "Sum", "Limit", "Sum check"], irs,
                  "lrlrlrrl") + "\n\n",
            code([ir_result.group(0)]), "\n",
            section("PLL halo"),
            paragraph("The routed halo check reads the top's final DEF."),
            code(halo), "\n",
            section("Clock tree"),
            paragraph("The flat insertion from the PLL output and the skew over the flops of both levels, "
                      "late and derated at the slow corner, are given below in ps."),
            code(levels + [insertion.group(0), skew.group(0), clock_result.group(0)])]
    with open(args.out, "w") as out:
        out.write("".join(text))
    print("\n".join(verdicts))
    print(f"EXCERPTS PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
