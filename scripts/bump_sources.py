#!/usr/bin/env python3
"""Supply feed points of the top's bump array, as sign-off's [power] sources.

usage: bump_sources.py DEF [PITCH_UM PAD_UM]

VDD and VSS bumps alternate on a square grid of PITCH_UM (50), with one row
over the middle of the regfiles, which stand beside the banks. Each bump
is fed at eight points along each M9 strap of its own net that crosses its
pad of PAD_UM (16). The grid is moved along x to the place where the most
bumps meet a strap, and a bump that meets none is reported.
"""
import re
import sys


def read_def(path):
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    regfiles = []
    net = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s+- (VDD|VSS) ", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net:
                width, x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                if x0 == x1:
                    straps[net].append((x0, min(y0, y1), max(y0, y1)))
            match = re.match(r"\s+- \S+ fakeregfile_128x64 \+ \w+ \( (\d+) (\d+) \)", line)
            if match:
                regfiles.append(int(match.group(2)) / units)
    return die, straps, regfiles


def main(argv):
    path = argv[1]
    pitch = float(argv[2]) if len(argv) > 2 else 50.0
    pad = float(argv[3]) if len(argv) > 3 else 16.0
    die, straps, regfiles = read_def(path)
    x0, y0, x1, y1 = die

    # The regfiles draw the most current per area, so a row passes over
    # their middle (they are 33.6 um tall) rather than that of the banks.
    row = min(regfiles) + 16.8 if regfiles else (y0 + y1) / 2
    rows = []
    y = row
    while y - pitch >= y0 + pad / 2:
        y -= pitch
    while y <= y1 - pad / 2:
        rows.append(y)
        y += pitch

    def bumps(origin):
        placed = []
        for row_index, y in enumerate(rows):
            x = origin
            column = 0
            while x <= x1 - pad / 2:
                net = "VDD" if (row_index + column) % 2 == 0 else "VSS"
                points = []
                for strap_x, low, high in straps[net]:
                    if abs(strap_x - x) <= pad / 2 and low <= y - pad / 2 and y + pad / 2 <= high:
                        points += [(strap_x, y - pad / 2 + pad * (step + 0.5) / 8) for step in range(8)]
                placed.append((net, x, y, points))
                x += pitch
                column += 1
        return placed

    candidates = [x0 + pad / 2 + step * 0.2 for step in range(int(pitch / 0.2))]
    best = max(candidates, key=lambda origin: sum(1 for bump in bumps(origin) if bump[3]))
    placed = bumps(best)

    print("# bump array: %.0f um pitch, %.0f um pads, first column at x = %.1f um" % (pitch, pad, best))
    for net in ("VDD", "VSS"):
        points = [point for bump in placed if bump[0] == net for point in bump[3]]
        text = ", ".join('["M9", %.3f, %.3f]' % point for point in points)
        print("sources.%s = [%s]" % (net, text))
    for net, x, y, points in placed:
        if not points:
            print("# %s bump at (%.1f, %.1f) meets no strap of its net" % (net, x, y), file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv)
