#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_hashes.py - hand-off view hashes against a released set
# ----------------------------------------------------------------------------
"""Usage: handoff_hashes.py write MANIFEST.txt > REFERENCE
       handoff_hashes.py check MANIFEST.txt REFERENCE

A hand-off manifest lists every file with its SHA-256 in the last column.
The layouts, netlists, views, parasitics and constraints are the files
outside reports/; the copied sign-off reports hold paths and dates and are
left out. write prints their hashes, one "sha256  file" line each; check
fails unless the manifest holds exactly the reference's files with the same
hashes.
"""

import re
import sys


def views(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(str(error))
    hashes = {}
    in_table = False
    for line in lines:
        if line.startswith("file ") and "bytes" in line:
            in_table = True
            continue
        if not in_table or not line.strip():
            continue
        words = line.split()
        if not re.fullmatch(r"[0-9a-f]{64}", words[-1]):
            raise ValueError(f"{path}: no hash on the line of {words[0]}")
        if not words[0].startswith("reports/"):
            hashes[words[0]] = words[-1]
    if not hashes:
        raise ValueError(f"{path} lists no view file")
    return hashes


def main(argv):
    if len(argv) < 3 or argv[1] not in ("write", "check") or (argv[1] == "check") != (len(argv) == 4):
        print(__doc__)
        return 2
    try:
        current = views(argv[2])
    except ValueError as error:
        print(f"HANDOFF HASHES FAIL: {error}")
        return 1
    if argv[1] == "write":
        for name in sorted(current):
            print(f"{current[name]}  {name}")
        return 0

    reference = {}
    try:
        for number, line in enumerate(open(argv[3]).read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
            if not match:
                print(f"HANDOFF HASHES FAIL: {argv[3]} line {number} unparsed")
                return 1
            reference[match.group(2)] = match.group(1)
    except OSError as error:
        print(f"HANDOFF HASHES FAIL: {error}")
        return 1
    differ = sorted(name for name in reference if current.get(name) != reference[name])
    extra = sorted(set(current) - set(reference))
    for name in differ:
        print(f"differs: {name}" if name in current else f"missing: {name}")
    for name in extra:
        print(f"not in the reference: {name}")
    if differ or extra or not reference:
        print(f"HANDOFF HASHES FAIL: {len(differ)} of {len(reference)} files differ or are missing, {len(extra)} more")
        return 1
    print(f"HANDOFF HASHES PASS: {len(reference)} files as in {argv[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
