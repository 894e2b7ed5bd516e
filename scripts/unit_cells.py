#!/usr/bin/env python3
"""Registers and cells of each RTL unit in flat netlists of omx_lane or omx.

usage: unit_cells.py LEVEL NETLIST [NETLIST ...]

Prints a reStructuredText table, with the registers of the first netlist.
Synthesis keeps the RTL path only in the names of registers, clock gates
and macros. Every other cell is counted with the unit whose named cells
take most of its output, traced forward through unnamed cells, or else with
the unit that drives it. Taps, fill, macros and lanes are left out.
"""
import collections
import re
import sys

UNITS = {
    "omx_lane": [
        ("u_rx.u_gearbox", "gearbox"),
        ("u_rx.u_block_lock", "block lock"),
        ("u_rx.u_marker_lock", "marker lock"),
        ("u_rx.u_descrambler", "descrambler"),
        ("u_rx", "input register"),
        ("u_elastic_buffer", "elastic buffer"),
        ("u_deskew_fifo", "deskew FIFO"),
        ("u_status_sync", "status synchronizers"),
        ("u_rx_clock_mux", "clock mux and reset synchronizer"),
        ("u_rx_reset_sync", "clock mux and reset synchronizer"),
        ("", "lane flags and pop, flush and reset registers"),
    ],
    "omx": [
        ("u_deskew", "deskew control"),
        ("u_delineator", "delineator"),
        ("u_config", "configuration unit"),
        ("u_queue.u_interleaver", "interleaver"),
        ("u_queue", "queue manager"),
        ("u_frame_buffer", "frame buffer"),
        ("u_builder", "block builder"),
        ("u_core_clock_mux", "clock mux and reset synchronizer"),
        ("u_core_reset_sync", "clock mux and reset synchronizer"),
        ("", "reset distribution"),
    ],
}

DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out",
               "dsk_data", "dsk_marker", "dsk_valid", "dsk_lane_id", "dsk_status", "scan_out"}
LEFT_OUT = re.compile(r"^(FILLER|TAP_|PHY_EDGE_ROW_)")
PORT_BUFFER = re.compile(r"^port_buffer_")
CLOCK_TREE = re.compile(r"^(clkbuf_|sram_clock_buffer_)")
HOLD = re.compile(r"^hold\d+$")
WIRING = "buffers between ports and lane pins"
EXTRA_ROWS = ("port buffers", WIRING, "clock tree", "hold buffers")
# names given by synthesis and by the layout's repair, which carry no unit
ANONYMOUS = re.compile(r"^(_\d+_|rebuffer\d+|remap\d+|load_slew\d+)$")
REGISTER = re.compile(r"^(S?DFF|SDF)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
STATEMENT_START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.outputs = []
        self.inputs = []
        self.unit = None
        self.kind = None


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise SystemExit(f"{path}: no module")
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[left] = right
    cells = []
    for master, name, body in STATEMENT.findall(text):
        if master in KEYWORDS:
            continue
        cell = Cell(name.lstrip("\\").strip(), master)
        for pin, connected in CONNECTION.findall(body):
            for net in nets_of(connected):
                net = aliases.get(net, net)
                if re.match(r"^\d+'[bh]", net):
                    continue
                (cell.outputs if pin in DRIVER_PINS else cell.inputs).append(net)
        cells.append(cell)
    started = [master for master, _ in STATEMENT_START.findall(text) if master not in KEYWORDS]
    if not cells or len(started) != len(cells):
        raise SystemExit(f"{path}: read {len(cells)} cells of {len(started)} instances")
    return cells


def unit_of(name, units):
    if "." not in name:
        return units[-1][1] if "$" in name else None
    for prefix, unit in units:
        if prefix and (name == prefix or name.startswith(prefix + ".")):
            return unit
    return None


def classify(cells, level):
    units = UNITS[level]
    for cell in cells:
        if LEFT_OUT.match(cell.name):
            cell.kind = "left out"
        elif cell.master.startswith("fake"):
            cell.kind = "macro"
            cell.unit = unit_of(cell.name, units)
        elif cell.master == "omx_lane":
            cell.kind = "lane"
        elif PORT_BUFFER.match(cell.name):
            cell.kind = "port buffers"
        elif CLOCK_TREE.match(cell.name):
            cell.kind = "clock tree"
        elif HOLD.match(cell.name):
            cell.kind = "hold buffers"
        elif ANONYMOUS.match(cell.name):
            cell.kind = "traced"
        else:
            cell.unit = unit_of(cell.name, units)
            if cell.unit is None:
                raise SystemExit(f"{level}: no unit for cell {cell.name} ({cell.master})")
            cell.kind = "unit"


def trace(cells):
    """Give every traced cell the unit that takes most of its output."""
    readers = collections.defaultdict(list)
    driver = {}
    for cell in cells:
        for net in cell.inputs:
            readers[net].append(cell)
        for net in cell.outputs:
            driver[net] = cell
    passing = {"traced", "hold buffers", "port buffers"}

    def vote(start, step):
        votes = collections.Counter()
        seen = {id(start)}
        frontier = [start]
        while frontier:
            following = []
            for cell in frontier:
                for other in step(cell):
                    if id(other) in seen:
                        continue
                    seen.add(id(other))
                    if other.unit is not None:
                        votes[other.unit] += 1
                    elif other.kind in passing:
                        following.append(other)
            frontier = following
        return votes

    def forward(cell):
        return [reader for net in cell.outputs for reader in readers[net]]

    def backward(cell):
        return [driver[net] for net in cell.inputs if net in driver]

    def settle(step):
        chosen = {}
        for cell in cells:
            if cell.kind == "traced" and cell.unit is None:
                votes = vote(cell, step)
                if votes:
                    best = max(votes.values())
                    chosen[cell] = sorted(unit for unit, count in votes.items() if count == best)[0]
        for cell, unit in chosen.items():
            cell.unit = unit

    # Forward first, so that traced cells never vote for one another, then
    # back from ports and lane pins to the cells already settled.
    settle(forward)
    settle(backward)
    # What is left joins ports and lane pins alone, such as the buffers on
    # a lane's scan input.
    for cell in cells:
        if cell.kind == "traced" and cell.unit is None:
            cell.kind = WIRING


def count(path, level):
    cells = read_netlist(path)
    classify(cells, level)
    trace(cells)
    cells_of = collections.Counter()
    registers = collections.Counter()
    for cell in cells:
        if cell.kind in ("unit", "traced"):
            cells_of[cell.unit] += 1
            if REGISTER.match(cell.master):
                registers[cell.unit] += 1
        elif cell.kind in EXTRA_ROWS:
            cells_of[cell.kind] += 1
    return cells_of, registers


def main(argv):
    if len(argv) < 3 or argv[1] not in UNITS:
        raise SystemExit(__doc__)
    level = argv[1]
    counts = [count(path, level) for path in argv[2:]]
    rows = list(dict.fromkeys(unit for _, unit in UNITS[level]))
    rows += [kind for kind in EXTRA_ROWS if any(cells_of[kind] for cells_of, _ in counts)]
    header = ["unit", "registers"] + [f"cells ({index + 1})" for index in range(len(counts))]
    table = [[row, f"{counts[0][1][row]:,}"] + [f"{cells_of[row]:,}" for cells_of, _ in counts]
             for row in rows]
    table.append(["total", f"{sum(counts[0][1].values()):,}"]
                 + [f"{sum(cells_of.values()):,}" for cells_of, _ in counts])
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    for index, path in enumerate(argv[2:]):
        print(f"({index + 1}) {path}")


if __name__ == "__main__":
    main(sys.argv)
