#!/usr/bin/env python3
"""Trace the top's scan chains through a final netlist and write them as a chain report.

usage: scan_chains.py NETLIST --start START_REPORT --out REPORT

Each chain is followed from its scan_in port, through buffers and inverter
pairs, from SI to QN of each scan flop, to its scan_out port. The chains
and ports are those of the start's report, whose flops must keep their
order; flops that the start does not hold are listed as added.
"""
import argparse
import re
import sys
from pathlib import Path

from scan_bench import read_chains

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
PASSING = re.compile(r"^(BUF|HB|INV)")


def read_netlist(path):
    """Input pins that a chain passes by net, each such cell's output net, and the ports that assigns drive."""
    text = path.read_text()
    body = text[text.index(");") + 2:]
    loads = {}
    outputs = {}
    for master, instance, connections in INSTANCE.findall(body):
        if master in ("assign", "wire", "input", "output", "module"):
            continue
        instance = instance.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(connections)}
        if master.startswith("SDFH"):
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append((instance, master, "SI"))
            outputs[instance] = pins.get("QN")
        elif PASSING.match(master) and "A" in pins:
            loads.setdefault(pins["A"], []).append((instance, master, "A"))
            outputs[instance] = pins.get("Y")
    ports = {}
    for port, net in ASSIGN.findall(body):
        ports.setdefault(net.strip().lstrip("\\"), []).append(port)
    if not outputs:
        raise ValueError(f"{path}: no scan flops")
    return loads, outputs, ports


def next_stop(net, loads, outputs, ports):
    """The scan flop or scan_out port that a net reaches through buffers, with the inverters on the way."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        net, inversions = pending.pop()
        if net.startswith("scan_out["):
            found.append((net, inversions))
        for port in ports.get(net, []):
            if port.startswith("scan_out["):
                found.append((port, inversions))
        for instance, master, pin in loads.get(net, []):
            if pin == "SI":
                found.append((instance, inversions))
                continue
            output = outputs.get(instance)
            if output and output not in seen:
                seen.add(output)
                pending.append((output, inversions + master.startswith("INV")))
    if len(found) != 1:
        raise ValueError(f"net {net} leads to {len(found)} scan inputs ({', '.join(stop for stop, _ in found[:4])})")
    return found[0]


def trace(netlist, start):
    """{chain: (in port, out port, [flops])} of the netlist, for the chains and ports of the start."""
    loads, outputs, ports = read_netlist(netlist)
    chains = {}
    for chain, (port_in, port_out, members) in sorted(start.items()):
        net = f"scan_in[{port_in}]"
        flops = []
        while True:
            stop, inversions = next_stop(net, loads, outputs, ports)
            if inversions % 2:
                raise ValueError(f"chain {chain}: {inversions} inverters before {stop}")
            if stop.startswith("scan_out["):
                if stop != f"scan_out[{port_out}]":
                    raise ValueError(f"chain {chain} ends at {stop}, not at scan_out[{port_out}]")
                break
            if stop in flops or len(flops) > 2 * len(members) + 1000:
                raise ValueError(f"chain {chain} loops at {stop}")
            flops.append(stop)
            net = outputs[stop]
            if not net:
                raise ValueError(f"chain {chain}: {stop} has no QN net")
        chains[chain] = (port_in, port_out, flops)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--start", type=Path, required=True, help="chain report of the start layout")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        start = read_chains(arguments.start)
        chains = trace(arguments.netlist, start)
    except (OSError, ValueError) as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    failed = False
    summary = [f"traced through {arguments.netlist} against {arguments.start}"]
    for chain, (port_in, port_out, flops) in sorted(chains.items()):
        before = start[chain][2]
        kept = [flop for flop in flops if flop in set(before)]
        added = [(position, flop) for position, flop in enumerate(flops) if flop not in set(before)]
        verdict = ""
        if kept != before:
            missing = len(before) - len(kept)
            verdict = f" FAIL, {missing} start flops missing" if missing else " FAIL, the start's order is not kept"
            failed = True
        summary.append(f"chain {chain} scan_in[{port_in}] to scan_out[{port_out}]: {len(flops)} flops, "
                       f"start {len(before)}, {len(added)} added{verdict}")
        summary.extend(f"  position {position}: {flop}" for position, flop in added)
    longest = max(len(flops) for _, _, flops in chains.values())
    summary.append(f"longest chain {longest} flops, start {max(len(members) for _, _, members in start.values())}")

    lines = ["# chain scan_in scan_out length; each SDFH passes SI to QN inverted"]
    lines.extend(f"# {line}" for line in summary)
    for chain, (port_in, port_out, flops) in sorted(chains.items()):
        lines.append(f"{chain} scan_in[{port_in}] scan_out[{port_out}] {len(flops)}")
    for chain, (_, _, flops) in sorted(chains.items()):
        lines.extend(f"{chain} {flop}" for flop in flops)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    for line in summary:
        print(f"scan chains: {line}")
    print(f"scan chains: {'FAIL' if failed else 'PASS'}, written to {arguments.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
