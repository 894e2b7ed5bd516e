# One timing view of the lane for every mode. In scan_shift and scan_capture
# the rx-domain registers take scan_clk from the lane's own scan_clk pin, an
# arc that the functional view cannot hold. The test views' arcs related to
# scan_clk, and the scan_clk pin itself, are copied into the functional view.
# In func no clock reaches scan_clk and in the test modes none reaches
# rx_clk, so each mode sees its own arcs. Where the two test modes give a
# pin different arcs of the same kind, both are kept, and the timer takes
# the earlier and the later of the two. Arcs of core_clk are the same
# registers in every mode and stay as the functional view gives them.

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


def arc_key(arc):
    """Kind and values of an arc, without its template names."""
    return re.sub(r"\b\w*template_\d+\b", "", re.sub(r"\s+", " ", arc))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func_view")
    parser.add_argument("clock", help="the clock pin that only the test views time")
    parser.add_argument("output")
    parser.add_argument("test_views", nargs="+")
    args = parser.parse_args()

    with open(args.func_view) as handle:
        func = handle.read()
    related = re.compile(r'related_pin\s*:\s*"' + re.escape(args.clock) + r'"\s*;')
    func_pins = pin_groups(func)
    if args.clock not in func_pins:
        raise SystemExit(f"pin {args.clock} missing from {args.func_view}")
    for pin, (start, end) in func_pins.items():
        if pin != args.clock and related.search(func[start:end]):
            raise SystemExit(f"pin {pin} already has arcs of {args.clock} in the functional view")

    # arcs of each pin from every test view, each view's templates under
    # names of its own
    clock_pin = None
    added = {}
    seen = {}
    view_templates = {}
    for number, path in enumerate(args.test_views):
        with open(path) as handle:
            view = handle.read()
        prefix = f"mode{number}_"
        renamed = {name: prefix + name for name in templates(view)}
        view = re.sub(r"\b(template_\d+)\b", lambda match: renamed.get(match.group(1), match.group(1)), view)
        view_pins = pin_groups(view)
        if args.clock not in view_pins:
            raise SystemExit(f"pin {args.clock} missing from {path}")
        start, end = view_pins[args.clock]
        if "clock : true" not in view[start:end]:
            raise SystemExit(f"{args.clock} is no clock pin in {path}")
        if clock_pin is None:
            clock_pin = view[start:end]
        copied = 0
        for pin, (start, end) in view_pins.items():
            if pin == args.clock:
                continue
            for arc in timing_groups(view[start:end]):
                if not related.search(arc):
                    continue
                if pin not in func_pins:
                    raise SystemExit(f"pin {pin} of {path} is missing from the functional view")
                copied += 1
                if arc_key(arc) in seen.setdefault(pin, set()):
                    continue
                seen[pin].add(arc_key(arc))
                added.setdefault(pin, []).append(arc)
        if not copied:
            raise SystemExit(f"no arc of {path} is related to {args.clock}")
        view_templates.update(templates(view))

    # pin edits, applied from the end of the text so offsets hold
    edits = [(func_pins[args.clock], clock_pin)]
    for pin, arcs in added.items():
        func_start, func_end = func_pins[pin]
        block = func[func_start:func_end]
        close = block.rindex("}")
        block = block[:close] + "".join("  " + arc + "\n    " for arc in arcs) + block[close:]
        edits.append(((func_start, func_end), block))
    for (start, end), block in sorted(edits, key=lambda edit: edit[0][0], reverse=True):
        func = func[:start] + block + func[end:]

    # the renamed templates join the header after the last template
    used = set(re.findall(r"\b(mode\d+_template_\d+)\b", "".join(block for _, block in edits)))
    header = "".join("  " + text + "\n" for name, text in view_templates.items() if name in used)
    last = list(re.finditer(r"lu_table_template\(\w+\)\s*\{", func))[-1]
    insert = group_end(func, last.end() - 1)
    func = func[:insert] + "\n" + header + func[insert:]

    with open(args.output, "w") as handle:
        handle.write(func)
    count = sum(len(arcs) for arcs in added.values())
    print(f"{args.output}: {count} arcs of {args.clock} on {len(added)} pins and its pin taken from {len(args.test_views)} views")


if __name__ == "__main__":
    main()
