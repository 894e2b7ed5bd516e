#!/usr/bin/env python3
"""Centre the lanes' capture clock ranges on the arrivals of a top build.

Reads the capture clock reports of the top (one per corner) and prints, for
each corner, the shift that leaves equal room at both ends, the room, and
the moved ranges of both lane pins with their widths and offset kept. The
shift is rounded to half a picosecond.
"""

import re
import sys

LINE = re.compile(r"^capture (SS|TT|FF) u_lane(\d)/(core_clk|scan_clk): (-?[\d.]+) to (-?[\d.]+) ps, "
                  r"budget (-?[\d.]+) to (-?[\d.]+) ps")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: capture_ranges.py CAPTURE_SS.txt CAPTURE_TT.txt CAPTURE_FF.txt")
    ranges = {"core_clk": {}, "scan_clk": {}}
    for path in sys.argv[1:]:
        pins = []
        with open(path) as report:
            for line in report:
                match = LINE.match(line)
                if match:
                    corner, lane, pin = match.group(1), int(match.group(2)), match.group(3)
                    early, late, low, high = (float(match.group(index)) for index in range(4, 8))
                    pins.append((corner, lane, pin, early, late, low, high))
        if len(pins) != 8 or len({entry[0] for entry in pins}) != 1:
            sys.exit(f"capture_ranges.py: {path} holds {len(pins)} lane pins, expected 8 of one corner")
        corner = pins[0][0]
        below = min(early - low for _, _, _, early, _, low, _ in pins)
        above = min(high - late for _, _, _, _, late, _, high in pins)
        shift = round((below - above) / 2 * 2) / 2
        room = min(below - shift, above + shift)
        print(f"# {corner}: room now {min(below, above):.1f} ps (low {below:.1f}, high {above:.1f}), "
              f"shift {shift:+g} ps, room then {room:.1f} ps")
        for pin in ranges:
            low, high = next((entry[5], entry[6]) for entry in pins if entry[2] == pin)
            ranges[pin][ROLES[corner]] = (low + shift, high + shift)
    for pin, name in (("core_clk", "capture_core_pin"), ("scan_clk", "capture_scan_pin")):
        print(f"set {name} {{")
        for role in ("slow", "typical", "fast"):
            low, high = ranges[pin][role]
            print(f"    {role} {{{low:g} {high:g}}}")
        print("}")


if __name__ == "__main__":
    main()
