#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py - lists the hand-off files and their origin
# ----------------------------------------------------------------------------
"""Usage: handoff_manifest.py --folder DIR --build BUILD --release NAME
          --run NAME=SIGNOFF_DIR... --entry 'FILE|STAGE|SOURCE|RUN[|SIGNED]'...

Each entry names a file of DIR, the stage that made it, the file it was made
from, the sign-off run that judged that file and, where the source itself is
not among sign-off's inputs, the signed-off input written with it. The
SIGNED file must hash as that run's report.json recorded it.
"""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

UTC = datetime.timezone.utc


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def when(seconds):
    return datetime.datetime.fromtimestamp(seconds, UTC).strftime("%Y-%m-%d %H:%M UTC")


def git(*arguments):
    done = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if done.returncode:
        raise RuntimeError(f"git {' '.join(arguments)}: {done.stderr.strip()}")
    return done.stdout


def signoff_run(folder):
    report = Path(folder) / "report.json"
    data = json.loads(report.read_text())
    failed = [name for name, check in data["checks"].items() if check.get("status") in ("fail", "error")]
    verdict = data["verdict"] + (f" (failed: {', '.join(failed)})" if failed else "")
    return {"folder": folder, "verdict": verdict, "pass": data["verdict"] == "PASS",
            "date": when(report.stat().st_mtime), "inputs": data.get("inputs", {})}


def recorded(run, path, build):
    """The hash that the run recorded for path, or None when not listed."""
    path = Path(path).resolve()
    root = Path.cwd().resolve()
    build = Path(build).resolve()
    for key, value in run["inputs"].items():
        if key.startswith("build/") and path == (build / key[len("build/"):]).resolve():
            return value
        if (root / key).resolve() == path:
            return value
    return None


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--entry", action="append", required=True)
    parser.add_argument("--reports", help="subfolder of copied sign-off and check reports")
    args = parser.parse_args(argv)

    folder = Path(args.folder)
    runs = {}
    for entry in args.run:
        name, path = entry.split("=", 1)
        runs[name] = signoff_run(path)

    rows, faults = [], []
    for entry in args.entry:
        fields = entry.split("|")
        if len(fields) not in (4, 5):
            raise SystemExit(f"MANIFEST FAIL: entry {entry!r} has {len(fields)} fields")
        name, stage, source, run_name = fields[:4]
        signed = fields[4] if len(fields) == 5 else source
        run = runs[run_name]
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
            continue
        expected = recorded(run, signed, args.build)
        if expected is None:
            check = f"{Path(signed).name} not among its inputs"
            faults.append(f"{name}: {signed} is not among the inputs of {run['folder']}")
        elif digest(signed) == expected:
            check = f"{Path(signed).name} as signed off"
        else:
            check = f"{Path(signed).name} CHANGED since sign-off"
            faults.append(f"{name}: {signed} differs from what {run['folder']} judged")
        rows.append((name, str(path.stat().st_size), stage, source, run_name, check, digest(path)))

    if args.reports:
        reports = folder / args.reports
        files = sorted(path for path in reports.rglob("*") if path.is_file()) if reports.is_dir() else []
        if not files:
            faults.append(f"{args.reports} holds no report")
        for path in files:
            rows.append((str(path.relative_to(folder)), str(path.stat().st_size), "report, copied",
                         "sign-off and check folders", "-", "-", digest(path)))

    listed = {row[0] for row in rows} | {"MANIFEST.txt", args.reports}
    for path in sorted(folder.iterdir()):
        if path.name not in listed:
            faults.append(f"{path.name} is in the folder but has no entry")

    head = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").split("\n") if line.strip()]
    tree = "clean" if not changes else f"not clean, {len(changes)} paths changed or untracked"

    lines = [
        f"Allium-ED hand-off views, release {args.release}",
        "",
        f"made        {when(datetime.datetime.now(UTC).timestamp())} by make handoff RELEASE={args.release} (flow/handoff.mk)",
        f"commit      {head}, working tree {tree}",
    ]
    lines += [f"            {change}" for change in changes]
    lines.append("")
    lines.append("Sign-off runs whose layouts and views are handed off:")
    for name, run in runs.items():
        lines.append(f"  {name:6s} {run['folder']}")
        lines.append(f"         verdict {run['verdict']}, report.json of {run['date']}")
    lines.append("")
    lines.append("Files, with the stage that made each, the file it was made from, the sign-off run that")
    lines.append("judged it and the signed-off input that ties it to that run:")
    lines.append("")
    header = ("file", "bytes", "stage", "made from", "run", "signed-off input", "sha256")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header) - 1)]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

    for name, run in runs.items():
        if not run["pass"]:
            print(f"note: the sign-off run of {name} ended {run['verdict']}")
    if faults:
        for fault in faults:
            print(f"ERROR: {fault}")
        print(f"MANIFEST FAIL: {len(faults)} faults")
        return 1
    print(f"MANIFEST PASS: release {args.release}, {len(rows)} files in {folder}, commit {head[:12]}, "
          f"working tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
