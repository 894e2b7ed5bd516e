#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from the timing reports of sign-off runs."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}
FIELDS = {
    "start": re.compile(r"^Startpoint: (\S+)", re.M),
    "end": re.compile(r"^Endpoint: (\S+)", re.M),
    "group": re.compile(r"^Path Group: (.+)$", re.M),
    "slack": re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", re.M),
}


def paths(text, source):
    """(slack in ps, start, end, group) of every path of a report."""
    found = []
    for block in re.split(r"(?=^Startpoint: )", text, flags=re.M)[1:]:
        values = {}
        for name, pattern in FIELDS.items():
            match = pattern.search(block)
            if not match:
                raise ValueError(f"{source}: a path without its {name}")
            values[name] = match.group(1).strip()
        found.append((float(values["slack"]) * 1000, values["start"], values["end"], values["group"]))
    if not found:
        raise ValueError(f"{source}: no path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="out folders of sign-off runs, one for each level")
    args = parser.parse_args()

    rows = []
    for run in args.runs:
        timing = run / "timing"
        modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
        if not modes:
            sys.exit(f"worst paths: no timing reports in {run}")
        for mode in modes:
            for corner in ("SS", "TT", "FF"):
                for check, name in CHECKS.items():
                    report = timing / mode / corner / name
                    if not report.is_file():
                        sys.exit(f"worst paths: missing {report}")
                    slack, start, end, group = min(paths(report.read_text(), report))
                    rows.append((run.name, mode, corner, check, start, end, group, slack))

    print("level\tmode\tcorner\tcheck\tstart\tend\tgroup\tslack_ps")
    for level, mode, corner, check, start, end, group, slack in rows:
        print(f"{level}\t{mode}\t{corner}\t{check}\t{start}\t{end}\t{group}\t{slack:.1f}")


if __name__ == "__main__":
    main()
