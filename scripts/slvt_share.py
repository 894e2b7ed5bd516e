#!/usr/bin/env python3
"""SLVT share of the standard cells in each level's final DEF and in the whole design."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 32.0
LANE_COPIES = 4

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BLOCKS = {"omx_lane", "fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32"}


def count_cells(path):
    """Logic cells of each flavour in a DEF, without fill, taps and blocks."""
    counts = {"R": 0, "L": 0, "SL": 0}
    declared = None
    found = 0
    inside = False
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
                continue
            if words[0] == "END" and words[1:2] == ["DESIGN"]:
                ended = True
            if not inside:
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
                continue
            if words[0] != "-":
                continue
            found += 1
            master = words[2]
            if PHYSICAL.match(master) or master in BLOCKS:
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise ValueError(f"{path}: unknown cell {master} of {words[1]}")
            counts[flavour.group(1)] += 1
    if declared is None or found != declared:
        raise ValueError(f"{path}: {found} components read, {declared} declared")
    if not ended:
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    return counts


def judge(name, counts):
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{name}: no logic cells")
    share = 100.0 * counts["SL"] / total
    verdict = "ok" if share <= LIMIT_PERCENT else "FAIL"
    print(f"slvt {name}: {counts['SL']} of {total} cells, {share:.1f}% (limit {LIMIT_PERCENT:.0f}%), "
          f"LVT {counts['L']}, RVT {counts['R']} {verdict}")
    return verdict == "ok"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder with omx_lane/ and omx/")
    parser.add_argument("--layout", default="11_final.def", help="DEF of each level")
    parser.add_argument("--top", type=Path, help="folder of the top's final layout, if not omx/ of the build")
    arguments = parser.parse_args()
    top_folder = arguments.top or arguments.build / "omx"

    try:
        lane = count_cells(arguments.build / "omx_lane" / arguments.layout)
        top = count_cells(top_folder / arguments.layout)
    except (OSError, ValueError, IndexError) as error:
        print(f"slvt: FAIL, {error}")
        return 1

    whole = {flavour: top[flavour] + LANE_COPIES * lane[flavour] for flavour in top}
    passed = [judge("omx_lane", lane), judge(top_folder.name, top), judge("whole design", whole)]
    print("slvt share: " + ("PASS" if all(passed) else "FAIL"))
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
