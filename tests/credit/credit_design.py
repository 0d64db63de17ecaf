#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# credit_design.py - design file of the credit testbench
# ----------------------------------------------------------------------------
"""Usage: credit_design.py CONFIG DESIGN BUILD [RTL_DIR] > OUT

Writes DESIGN (the patched copy's design file) with its bench replaced by
the [[extra_bench]] entry of CONFIG whose top is ed_credit_tb, with $build
read as BUILD, so that tests/run_bench.sh runs exactly the runs that
sign-off runs. RTL_DIR replaces the folder of the design's files, for a
copy with a planted fault.
"""

import json
import os
import sys
import tomllib

TOP = "ed_credit_tb"


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    config, design_file, build = sys.argv[1:4]
    rtl_dir = sys.argv[4] if len(sys.argv) == 5 else None
    with open(config, "rb") as handle:
        entries = [entry for entry in tomllib.load(handle).get("extra_bench", []) if entry.get("top") == TOP]
    if len(entries) != 1:
        raise SystemExit(f"credit_design: {config} has {len(entries)} extra benches of {TOP}, expected 1")
    entry = entries[0]
    if not entry.get("files") or not entry.get("plusargs"):
        raise SystemExit(f"credit_design: the extra bench of {TOP} in {config} lists no files or runs")

    with open(design_file) as handle:
        design = json.load(handle)
    design["bench"] = dict(design["bench"],
                           top=TOP,
                           files=[name.replace("$build", build) for name in entry["files"]],
                           data=[],
                           plusargs=entry["plusargs"])
    if rtl_dir:
        design["files"] = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
        missing = [name for name in design["files"] if not os.path.isfile(name)]
        if missing:
            raise SystemExit(f"credit_design: {missing[0]} is missing")
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
