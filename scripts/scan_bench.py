#!/usr/bin/env python3
"""Writes the chain table, flop probes and exception ends of the scan shift bench for one level."""

import argparse
import re
import sys
from pathlib import Path

LANE_COPIES = 4
HEADER = re.compile(r"^(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
CONSTRAINTS = Path(__file__).resolve().parent.parent / "constraints"

# Constraint files of both modes, each with the design whose netlist its
# patterns name. Flat timing reads the lane's crossing file again over the
# four copies, so the top checks the ends in each copy.
LEVEL_CONSTRAINTS = {
    "omx_lane": [("omx_lane", "omx_lane_func.sdc"), ("omx_lane", "omx_lane_scan_shift.sdc")],
    "omx": [("omx", "omx_func.sdc"), ("omx", "omx_scan_shift.sdc"), ("omx_lane", "omx_lane_crossings.sdc")],
}
EXCEPTION = re.compile(r"^(set_false_path|set_multicycle_path)\b(.*)$")
COLLECTION = re.compile(r"^set\s+(\w+)\s+\[(get_pins|get_cells)\s+-hierarchical\s+\{([^{}]*)\}\]$")
SOURCE = re.compile(r"^source\s+\[file join \$here ([\w.]+)\]$")
OPTION = re.compile(r"-(from|to|through)\s+(\$\w+|\[[^\]]*\])")


def read_chains(path):
    """{chain: (in port, out port, [flop names from scan_in on])} of a chain report."""
    chains = {}
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                chain, port_in, port_out, length = (int(value) for value in header.groups())
                chains[chain] = (port_in, port_out, length)
                continue
            words = line.split(" ", 1)
            if len(words) != 2 or not words[0].isdigit() or int(words[0]) not in chains:
                raise ValueError(f"{path}:{number}: unreadable line '{line}'")
            flops.setdefault(int(words[0]), []).append(words[1])
    if not chains:
        raise ValueError(f"{path}: no chains")
    table = {}
    for chain, (port_in, port_out, length) in chains.items():
        members = flops.get(chain, [])
        if len(members) != length or length == 0:
            raise ValueError(f"{path}: chain {chain} lists {len(members)} flops for a length of {length}")
        table[chain] = (port_in, port_out, members)
    return table


def constraint_lines(name, seen):
    """Lines of a constraint file and of the project files that it sources, without comments."""
    path = CONSTRAINTS / name
    if name in seen:
        return
    seen.add(name)
    statement = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            statement += line[:-1] + " "
            continue
        statement = (statement + line).strip()
        if statement:
            source = SOURCE.match(statement)
            if source:
                yield from constraint_lines(source.group(1), seen)
            else:
                yield f"{name}:{number}", statement
        statement = ""


def exception_patterns(name, seen):
    """(place, pin pattern) at the capture end of each false or multicycle path, and the count of port-only ones.

    An exception that starts at ports alone names no register. Any other
    must name its ends by a variable of get_pins patterns after -to.
    """
    collections = {}
    patterns = []
    from_ports = 0
    for where, statement in constraint_lines(name, seen):
        collection = COLLECTION.match(statement)
        if collection:
            members = [(where, pattern) for pattern in collection.group(3).split()]
            collections[collection.group(1)] = (collection.group(2), members)
            continue
        exception = EXCEPTION.match(statement)
        if not exception:
            continue
        options = dict(OPTION.findall(exception.group(2)))
        if set(options) == {"from"} and options["from"].startswith("[get_ports "):
            from_ports += 1
            continue
        target = options.get("to", "")
        kind, members = collections.get(target[1:], (None, []))
        if not target.startswith("$") or kind != "get_pins":
            raise ValueError(f"{where}: '{statement}' names no ends by get_pins after -to")
        patterns.extend(members)
    return patterns, from_ports


def read_cells(path):
    """{instance: (cell, {pins})} of a flat netlist, names without their escapes."""
    text = path.read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if match.group(1) in ("assign", "wire", "input", "output"):
            continue
        cells[match.group(2).lstrip("\\")] = (match.group(1), set(re.findall(r"\.(\w+)\(", match.group(3))))
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def exception_ends(level, folders):
    """[(bench path of the cell, name of the end)] of every register end of a false or multicycle path.

    The ends are found by the SDC's own patterns on the final netlist, and a
    pattern that finds nothing or an end without a scan enable is an error.
    """
    ends = []
    netlists = {}
    for design, name in LEVEL_CONSTRAINTS[level]:
        patterns, from_ports = exception_patterns(name, set())
        print(f"scan exceptions: {name}: {len(patterns)} end patterns, {from_ports} exceptions from ports only")
        if not patterns:
            continue
        if design not in netlists:
            netlists[design] = read_cells(folders[design] / "11_final.v")
        cells = netlists[design]
        for where, pattern in patterns:
            instance, _, pin = pattern.rpartition("/")
            if not instance or not pin:
                raise ValueError(f"{where}: pattern {pattern} names no pin")
            matcher = glob(instance)
            found = sorted(cell for cell in cells if matcher.fullmatch(cell) and pin in cells[cell][1])
            if not found:
                raise ValueError(f"{where}: pattern {pattern} matches nothing in the {design} netlist")
            for cell in found:
                master = cells[cell][0]
                scan_flop = master.startswith("SDFH") and pin == "D"
                scan_gate = master.startswith("ICG") and pin == "ENA"
                if not (scan_flop or scan_gate) or "SE" not in cells[cell][1]:
                    raise ValueError(f"{where}: end {cell}/{pin} is a {master}, with no scan enable over that pin")
                copies = [f"u_lane{copy}." for copy in range(LANE_COPIES)] if design != level else [""]
                ends.extend((f"{prefix}\\{cell} ", f"{prefix}{cell}/{pin}") for prefix in copies)
    return sorted(set(ends))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["omx", "omx_lane"])
    parser.add_argument("build", type=Path, help="build folder with omx_lane/ and omx/")
    parser.add_argument("out", type=Path, help="folder of the generated include")
    parser.add_argument("--top", type=Path, help="folder of the top's final layout, if not omx/ of the build")
    arguments = parser.parse_args()
    folders = {"omx_lane": arguments.build / "omx_lane", "omx": arguments.top or arguments.build / "omx"}

    # The top's lane chains run through the lane copies, lane N on the top's
    # scan ports 2N (rx) and 2N + 1 (core).
    try:
        lane = read_chains(folders["omx_lane"] / "reports" / "scan_chains.txt")
        chains = []
        if arguments.level == "omx_lane":
            for chain, (port_in, port_out, members) in sorted(lane.items()):
                chains.append((port_in, port_out, [f"\\{name} " for name in members]))
            width = 2
        else:
            for copy in range(LANE_COPIES):
                for chain, (port_in, port_out, members) in sorted(lane.items()):
                    chains.append((2 * copy + port_in, 2 * copy + port_out,
                                   [f"u_lane{copy}.\\{name} " for name in members]))
            top = read_chains(folders["omx"] / "reports" / "scan_chains.txt")
            for chain, (port_in, port_out, members) in sorted(top.items()):
                chains.append((port_in, port_out, [f"\\{name} " for name in members]))
            width = 12
        for side in (0, 1):
            ports = sorted(chain[side] for chain in chains)
            if ports != list(range(width)):
                raise ValueError(f"chains on ports {ports}, not on each of the {width} scan ports once")
    except (OSError, ValueError) as error:
        print(f"scan chains: FAIL, {error}")
        return 1
    try:
        ends = exception_ends(arguments.level, folders)
    except (OSError, ValueError) as error:
        print(f"scan exceptions: FAIL, {error}")
        return 1

    lines = []
    if arguments.level == "omx":
        lines.append("`define SCAN_TOP")
    lines.append(f"localparam int SCAN_WIDTH = {width};")
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append("localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(str(chain[0]) for chain in chains) + "};")
    lines.append("localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(chain[1]) for chain in chains) + "};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain[2])) for chain in chains) + "};")
    lines.append(f"localparam int LONGEST = {max(len(chain[2]) for chain in chains)};")
    lines.append(f"localparam int ENDS = {len(ends)};")
    lines.append("")
    lines.append("task automatic check_flops();")
    for index, (_, _, members) in enumerate(chains):
        for position, name in enumerate(members):
            lines.append(f"  check_flop({index}, {position}, dut.{name}.QN);")
    lines.append("endtask")

    checks = []
    for index, (cell, name) in enumerate(ends):
        checks.append(f"assert property (no_capture_in_shift(dut.{cell}.CLK, dut.{cell}.SE)) end_edges[{index}]++;")
        checks.append(f"  else capture_fault({index}, \"{name}\", $sampled(dut.{cell}.SE));")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    (arguments.out / "scan_ends.svh").write_text("\n".join(checks) + "\n")
    print(f"scan chains: {len(chains)} chains, {sum(len(chain[2]) for chain in chains)} flops")
    print(f"scan exceptions: {len(ends)} ends, "
          f"{sum(name.endswith('/D') for _, name in ends)} flop D and {sum(name.endswith('/ENA') for _, name in ends)} gate ENA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
