#!/usr/bin/env python3
"""Writes the chain table and flop probes of the scan shift bench for one level."""

import argparse
import re
import sys
from pathlib import Path

LANE_COPIES = 4
HEADER = re.compile(r"^(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["omx", "omx_lane"])
    parser.add_argument("build", type=Path, help="build folder with omx_lane/ and omx/")
    parser.add_argument("out", type=Path, help="folder of the generated include")
    arguments = parser.parse_args()

    # The top's lane chains run through the lane copies, lane N on the top's
    # scan ports 2N (rx) and 2N + 1 (core).
    try:
        lane = read_chains(arguments.build / "omx_lane" / "reports" / "scan_chains.txt")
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
            top = read_chains(arguments.build / "omx" / "reports" / "scan_chains.txt")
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

    lines = []
    if arguments.level == "omx":
        lines.append("`define SCAN_TOP")
    lines.append(f"localparam int SCAN_WIDTH = {width};")
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append("localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(str(chain[0]) for chain in chains) + "};")
    lines.append("localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(chain[1]) for chain in chains) + "};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain[2])) for chain in chains) + "};")
    lines.append(f"localparam int LONGEST = {max(len(chain[2]) for chain in chains)};")
    lines.append("")
    lines.append("task automatic check_flops();")
    for index, (_, _, members) in enumerate(chains):
        for position, name in enumerate(members):
            lines.append(f"  check_flop({index}, {position}, dut.{name}.QN);")
    lines.append("endtask")

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    print(f"scan chains: {len(chains)} chains, {sum(len(chain[2]) for chain in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
