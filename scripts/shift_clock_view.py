# Constraints and clock-to-output delays of the clock come to count from
# the mean arrival at the block's registers. Slews, pulse widths and the
# clock tree paths are kept, so the view still gives the insertion delay.

import argparse
import re

SHIFTED_TYPES = {
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "recovery_rising": ("rise_constraint", "fall_constraint"),
    "removal_rising": ("rise_constraint", "fall_constraint"),
    "rising_edge": ("cell_rise", "cell_fall"),
}


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def shift_values(block, tables, shift):
    """The block with the values of the named tables reduced by shift."""
    def shift_numbers(match):
        numbers = re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) - shift:.4f}", match.group(2))
        return match.group(1) + numbers + ")"

    for table in tables:
        pattern = re.compile(r"(" + table + r"\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)\)", re.S)
        block = pattern.sub(shift_numbers, block)
    return block


def shift_view(text, clock, shift):
    out = []
    position = 0
    related = re.compile(r'related_pin\s*:\s*"?' + re.escape(clock) + r'"?\s*;')
    kind = re.compile(r"timing_type\s*:\s*(\w+)\s*;")
    count = 0
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        start = match.start()
        if start < position:
            continue
        end = group_end(text, match.end() - 1)
        block = text[start:end]
        found = kind.search(block)
        if related.search(block) and found and found.group(1) in SHIFTED_TYPES:
            out.append(text[position:start])
            out.append(shift_values(block, SHIFTED_TYPES[found.group(1)], shift))
            position = end
            count += 1
    out.append(text[position:])
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("clock")
    parser.add_argument("arrival_file", help="file holding the mean arrival in the view's time unit")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.arrival_file) as handle:
        shift = float(handle.read().split()[0])
    with open(args.view) as handle:
        text = handle.read()
    text, count = shift_view(text, args.clock, shift)
    if not count:
        raise SystemExit(f"no timing arc of {args.view} is related to {args.clock}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.output}: {count} arcs of {args.clock} moved by {-shift:.2f}")


if __name__ == "__main__":
    main()
