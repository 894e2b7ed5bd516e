#!/usr/bin/env python3
"""Write a design file whose bench runs are runs of the design file at other
simulator seeds, at most twelve, as the sign-off command takes them.

usage: seed_design.py DESIGN_JSON OUT_JSON TEST:SEED [TEST:SEED ...]

TEST names a run of the design file by its +test= plusarg. Each new run keeps
that run's plusargs with its seed replaced.
"""
import json
import pathlib
import re
import sys

SEED = re.compile(r"\s*\+verilator\+seed\+\d+")
MOST_RUNS = 12


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__.strip())
    design_path, out = argv[1:3]
    design = json.loads(pathlib.Path(design_path).read_text())
    runs = {}
    for plusargs in design["bench"]["plusargs"]:
        test = re.search(r"\+test=(\S+)", plusargs)
        if test:
            runs[test.group(1)] = SEED.sub("", plusargs)

    seeded = []
    for pair in argv[3:]:
        test, _, seed = pair.partition(":")
        if test not in runs or not seed.isdigit():
            sys.exit(f"seed_design: {pair} is not a run of {design_path} with a seed")
        seeded.append(f"{runs[test]} +verilator+seed+{seed}")
    if len(seeded) > MOST_RUNS:
        sys.exit(f"seed_design: {len(seeded)} runs, the bench takes {MOST_RUNS} at most")

    design["bench"]["plusargs"] = seeded
    pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(sys.argv)
