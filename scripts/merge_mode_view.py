# One timing view of the lane for both modes. In scan_shift the rx-domain
# registers take scan_clk from the lane's own scan_clk pin, an arc that the
# functional view cannot hold. Its arcs related to scan_clk, and the scan_clk
# pin itself, are copied into the functional view. In func no clock reaches
# scan_clk and in scan_shift none reaches rx_clk, so each mode sees its own
# arcs. Arcs of core_clk are the same registers in both modes and stay as
# the functional view gives them.

import argparse
import re

from shift_clock_view import group_end


def pin_groups(text):
    """{pin name: (start, end)} of the pin groups of a view."""
    groups = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        start = match.start() + 1
        groups[match.group(1)] = (start, group_end(text, match.end() - 1))
    return groups


def timing_groups(block):
    """The timing groups of one pin group, as text."""
    found = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        found.append(block[match.start():group_end(block, match.end() - 1)])
    return found


def templates(text):
    """{template name: its group's text} of a view's header."""
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        found[match.group(1)] = text[match.start():group_end(text, match.end() - 1)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func_view")
    parser.add_argument("shift_view")
    parser.add_argument("clock", help="the clock pin that only the shift view times")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.func_view) as handle:
        func = handle.read()
    with open(args.shift_view) as handle:
        shift = handle.read()

    # the shift view's templates under names of their own
    renamed = {}
    for name in templates(shift):
        renamed[name] = "shift_" + name
    shift = re.sub(r"\b(template_\d+)\b", lambda match: renamed.get(match.group(1), match.group(1)), shift)

    related = re.compile(r'related_pin\s*:\s*"' + re.escape(args.clock) + r'"\s*;')
    func_pins = pin_groups(func)
    shift_pins = pin_groups(shift)
    if args.clock not in func_pins or args.clock not in shift_pins:
        raise SystemExit(f"pin {args.clock} missing from a view")

    # pin edits, applied from the end of the text so offsets hold
    edits = []
    start, end = shift_pins[args.clock]
    clock_pin = shift[start:end]
    if "clock : true" not in clock_pin:
        raise SystemExit(f"{args.clock} is no clock pin in {args.shift_view}")
    edits.append((func_pins[args.clock], clock_pin))
    copied = 0
    for pin, (start, end) in shift_pins.items():
        if pin == args.clock:
            continue
        arcs = [arc for arc in timing_groups(shift[start:end]) if related.search(arc)]
        if not arcs:
            continue
        if pin not in func_pins:
            raise SystemExit(f"pin {pin} of the shift view is missing from the functional view")
        func_start, func_end = func_pins[pin]
        block = func[func_start:func_end]
        if related.search(block):
            raise SystemExit(f"pin {pin} already has arcs of {args.clock} in the functional view")
        close = block.rindex("}")
        block = block[:close] + "".join("  " + arc + "\n    " for arc in arcs) + block[close:]
        edits.append(((func_start, func_end), block))
        copied += len(arcs)
    if not copied:
        raise SystemExit(f"no arc of {args.shift_view} is related to {args.clock}")

    for (start, end), block in sorted(edits, key=lambda edit: edit[0][0], reverse=True):
        func = func[:start] + block + func[end:]

    # the renamed templates join the header after the last template
    used = set(re.findall(r"\b(shift_template_\d+)\b", "".join(block for _, block in edits)))
    header = "".join("  " + text + "\n" for name, text in templates(shift).items() if name in used)
    last = list(re.finditer(r"lu_table_template\(\w+\)\s*\{", func))[-1]
    insert = group_end(func, last.end() - 1)
    func = func[:insert] + "\n" + header + func[insert:]

    with open(args.output, "w") as handle:
        handle.write(func)
    print(f"{args.output}: {copied} arcs of {args.clock} and its pin taken from {args.shift_view}")


if __name__ == "__main__":
    main()
