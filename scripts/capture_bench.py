#!/usr/bin/env python3
"""Writes the scan capture benches' tables and patterns for one level, and judges their runs."""

import argparse
import random
import re
import sys
from pathlib import Path

from scan_bench import LANE_COPIES, read_chains

CELL_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
MACRO_OUTPUTS = {"fakeram_256x128": ("rd_out", 128, 256), "fakeram7_256x32": ("rd_out", 32, 256),
                 "fakeregfile_128x64": ("rdata_out", 64, 128)}

# inputs held through the capture, besides clocks, resets and the scan pins
LEVEL_INPUTS = {
    "omx_lane": [("rx_data", 32), ("dsk_pop", 1), ("dsk_flush", 1)],
    "omx": [("rx_data0", 32), ("rx_data1", 32), ("rx_data2", 32), ("rx_data3", 32), ("odu_ready", 1)],
}

# Synthesis names each flop after its register and the flop type that it
# inferred: $_DFF_P_ and $_DFFE_PP_, and with a synchronous reset
# $_SDFF_PP0_, $_SDFF_PP1_, $_SDFFE_PP0P_ and $_SDFFE_PP1P_.
REGISTER = re.compile(r"^((?:[A-Za-z_]\w*(?:\[\d+\])*\.)*[A-Za-z_]\w*(?:\[\d+\])*)\$_(?:DFFE?_P+|SDFFE?_PP[01]P?)_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def chain_table(level, folders):
    """[(scan in, scan out, [netlist flop names from scan_in on])] in the order of the benches."""
    lane = read_chains(folders["omx_lane"] / "reports" / "scan_chains.txt")
    chains = []
    if level == "omx_lane":
        for chain, (port_in, port_out, members) in sorted(lane.items()):
            chains.append((port_in, port_out, list(members)))
        return chains
    for copy in range(LANE_COPIES):
        for chain, (port_in, port_out, members) in sorted(lane.items()):
            chains.append((2 * copy + port_in, 2 * copy + port_out, [f"u_lane{copy}/{name}" for name in members]))
    top = read_chains(folders["omx"] / "reports" / "scan_chains.txt")
    for chain, (port_in, port_out, members) in sorted(top.items()):
        chains.append((port_in, port_out, list(members)))
    return chains


def bench_path(name):
    """Escaped netlist path of a flop or macro for the netlist bench."""
    copy, _, cell = name.rpartition("/")
    return f"{copy}.\\{cell} " if copy else f"\\{cell} "


def register_path(name):
    """RTL path of the register bit that synthesis named, or None."""
    copy, _, cell = name.rpartition("/")
    match = REGISTER.match(cell)
    if not match:
        return None
    return f"{copy}.{match.group(1)}" if copy else match.group(1)


class Netlist:
    """Cells and bit nets of one flat netlist, enough to follow a cone forward."""

    def __init__(self, path, directions):
        text = path.read_text()
        self.direction = directions
        self.widths = {}
        for _, high, low, name in DECLARATION.findall(text):
            self.widths[name.lstrip("\\")] = (int(high), int(low)) if high else None
        self.cells = {}
        self.loads = {}
        body = text[text.index(");") + 2:]
        for master, instance, connections in INSTANCE.findall(body):
            if master in ("assign", "wire", "input", "output", "module"):
                continue
            instance = instance.lstrip("\\")
            pins = {}
            for pin, expression in CONNECTION.findall(connections.strip()):
                pins[pin] = self.bits(expression, path, instance)
            self.cells[instance] = (master, pins)
            for pin, nets in pins.items():
                if directions(master, pin) == "input":
                    for position, net in enumerate(nets):
                        if net:
                            self.loads.setdefault(net, []).append((instance, pin, position))
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.loads.setdefault(match.group(2).lstrip("\\"), []).append(("assign", match.group(1), 0))
        if not self.cells:
            raise ValueError(f"{path}: no cells")

    def bits(self, expression, path, instance):
        """Bit nets of a connection, most significant first; None for a constant."""
        expression = expression.strip()
        if expression.startswith("{"):
            terms = [term.strip() for term in expression.strip("{}").split(",")]
        else:
            terms = [expression] if expression else []
        nets = []
        for term in terms:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", term):
                width = int(term.split("'")[0])
                nets.extend([None] * width)
                continue
            name = term.lstrip("\\").strip()
            select = re.fullmatch(r"(.+?)\s*\[(\d+)\]", name)
            if select and select.group(1) in self.widths:
                nets.append(f"{select.group(1)}[{select.group(2)}]")
            elif self.widths.get(name):
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            elif name in self.widths:
                nets.append(name)
            else:
                raise ValueError(f"{path}: {instance}: unreadable connection '{term}'")
        return nets


def cell_directions(cells_dir):
    """Function (master, pin) -> 'input' or 'output' from the kit's models, the macros and the lane."""
    outputs = {}
    for name in CELL_MODELS:
        text = (cells_dir / name).read_text()
        for module in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", module.group(3), re.M):
                pins.update(word.strip() for word in declaration.split(","))
            outputs[re.sub(r"_ASAP7_75t_R$", "", module.group(1))] = pins
    if not outputs:
        raise ValueError(f"no cell models in {cells_dir}")
    for master, (pin, _, _) in MACRO_OUTPUTS.items():
        outputs[master] = {pin}
    outputs["omx_lane"] = {"dsk_data", "dsk_marker", "dsk_valid", "dsk_lane_id", "dsk_status", "scan_out"}

    def direction(master, pin):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
        if base not in outputs:
            if base.startswith(("TAPCELL", "FILLER", "DECAP")):
                return "input"
            raise ValueError(f"no model of {master}")
        return "output" if pin in outputs[base] else "input"

    return direction


LANE_CLOCKS = ("core_clk", "rx_clk", "scan_clk")


def forward_cone(netlist, nets):
    """Flops reached from nets through logic, those reached at their clock pin, and the lane copies' input pins."""
    flops = set()
    clocked = set()
    lane_pins = set()
    seen = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for instance, pin, position in netlist.loads.get(net, []):
            if instance == "assign":
                continue
            master, pins = netlist.cells[instance]
            if master.startswith("SDFH"):
                flops.add(instance)
                if pin == "CLK":
                    clocked.add(instance)
                continue
            if master == "omx_lane":
                if pin in LANE_CLOCKS:
                    raise ValueError(f"a macro output reaches the clock pin {instance}/{pin}")
                lane_pins.add((instance, pin, len(pins[pin]) - 1 - position))
                continue
            if master in MACRO_OUTPUTS or master.startswith("DFFASRHQN"):
                continue
            for other, outputs in pins.items():
                if netlist.direction(master, other) == "output":
                    for out in outputs:
                        if out and out not in seen:
                            seen.add(out)
                            pending.append(out)
    return flops, clocked, lane_pins


def macro_dependence(level, folders, cells_dir):
    """{flop: [macros whose output reaches its D pin or its clock gate]}, {flop: [macros through its clock]}, macros."""
    if level == "omx_lane":
        return {}, {}, []
    if cells_dir is None:
        raise ValueError("no folder of cell models given")
    direction = cell_directions(cells_dir)
    top = Netlist(folders["omx"] / "11_final.v", direction)
    macros = sorted(name for name, (master, _) in top.cells.items() if master in MACRO_OUTPUTS)
    if len(macros) != 9:
        raise ValueError(f"{len(macros)} macros in the top netlist, not 9")
    lane = None
    depends = {}
    clock_depends = {}
    for macro in macros:
        master, pins = top.cells[macro]
        pin = MACRO_OUTPUTS[master][0]
        flops, clocked, lane_pins = forward_cone(top, [net for net in pins[pin] if net])
        if lane_pins:
            if lane is None:
                lane = Netlist(folders["omx_lane"] / "11_final.v", direction)
            for copy, port, bit in sorted(lane_pins):
                net = f"{port}[{bit}]" if lane.widths.get(port) else port
                inner, inner_clocked, _ = forward_cone(lane, [net])
                flops.update(f"{copy}/{name}" for name in inner)
                clocked.update(f"{copy}/{name}" for name in inner_clocked)
        for flop in flops:
            depends.setdefault(flop, []).append(macro)
        for flop in clocked:
            clock_depends.setdefault(flop, []).append(macro)
    return depends, clock_depends, macros


def netlist_macros(level, folders):
    """[(instance, master)] of the SRAM macros in a level's netlist."""
    if level == "omx_lane":
        return []
    text = (folders["omx"] / "11_final.v").read_text()
    found = re.findall(r"^\s*(fake\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return sorted((instance.lstrip("\\"), master) for master, instance in found if master in MACRO_OUTPUTS)


def task(header, body):
    """Lines of a generated SystemVerilog task."""
    return [f"task automatic {header};"] + [f"  {line}" for line in body] + ["endtask", ""]


def prepare(arguments):
    level = arguments.level
    folders = arguments.folders
    out = arguments.out
    chains = chain_table(level, folders)
    width = 2 if level == "omx_lane" else 12
    for side in (0, 1):
        ports = sorted(chain[side] for chain in chains)
        if ports != list(range(width)):
            raise ValueError(f"chains on ports {ports}, not on each of the {width} scan ports once")
    longest = max(len(chain[2]) for chain in chains)

    # flop table in chain order
    flops = []
    unmapped = []
    for index, (_, _, members) in enumerate(chains):
        for position, name in enumerate(members):
            path = register_path(name)
            if path is None:
                unmapped.append(name)
            flops.append((index, position, name, path))
    if unmapped:
        for name in unmapped[:10]:
            print(f"scan capture {level}: no RTL register in the name {name}")
        raise ValueError(f"{len(unmapped)} flops have no RTL register name")
    paths = [flop[3] for flop in flops]
    if len(set(paths)) != len(paths):
        raise ValueError("two flops map to one RTL register bit")
    macros = netlist_macros(level, folders)

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "flops.txt", "w") as handle:
        for index, position, name, path in flops:
            handle.write(f"{index} {position} {name} {path}\n")

    inputs = LEVEL_INPUTS[level]
    input_bits = sum(bits for _, bits in inputs)
    common = []
    if level == "omx":
        common.append("`define SCAN_TOP")
    common.append(f"localparam int SCAN_WIDTH = {width};")
    common.append(f"localparam int CHAINS = {len(chains)};")
    common.append(f"localparam int LONGEST = {longest};")
    common.append(f"localparam int PATTERNS = {arguments.patterns};")
    common.append(f"localparam int INPUT_BITS = {input_bits};")
    common.append(f"localparam int MACROS = {max(len(macros), 1)};")
    common.append(f"localparam int FLOPS = {len(flops)};")
    common.append("")
    for name, bits in inputs:
        common.append(f"logic [{bits - 1}:0] {name};" if bits > 1 else f"logic {name};")
    common.append("")
    common.append("task automatic apply_inputs(logic [INPUT_BITS-1:0] values);")
    common.append("  {" + ", ".join(name for name, _ in inputs) + "} = values;")
    common.append("endtask")

    (out / "capture_level.svh").write_text("\n".join(common) + "\n")

    # netlist bench: chains, load probes, macro contents and outputs
    lines = []
    lines.append("localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(str(chain[0]) for chain in chains) + "};")
    lines.append("localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(chain[1]) for chain in chains) + "};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(chain[2])) for chain in chains) + "};")
    offsets = [sum(len(chain[2]) for chain in chains[:index]) for index in range(len(chains))]
    lines.append("localparam int CHAIN_OFFSET [CHAINS] = '{" + ", ".join(str(offset) for offset in offsets) + "};")
    lines.append("")
    lines += task("check_loaded(int pattern)",
                  [f"check_flop(pattern, {index}, {position}, dut.{bench_path(name)}.QN);"
                   for index, position, name, _ in flops])
    fill = []
    for instance, master in macros:
        fill.append(f"for (int word = 0; word < {MACRO_OUTPUTS[master][2]}; word++) begin")
        fill.append(f"  dut.{bench_path(instance)}.memory[word] = random_word();")
        fill.append("end")
    lines += task("fill_macros()", fill)
    lines += task("write_macros(int file)",
                  [f"$fwrite(file, \"%b\\n\", dut.{bench_path(instance)}.{MACRO_OUTPUTS[master][0]});"
                   for instance, master in macros])
    (out / "capture_netlist.svh").write_text("\n".join(lines) + "\n")

    # RTL bench: deposit, read back, macro outputs
    lines = task("deposit(int base)", [f"dut.{path} = loaded[base + {number}];"
                                       for number, (_, _, _, path) in enumerate(flops)])
    lines += task("sample(int base)", [f"observed[base + {number}] = dut.{path};"
                                       for number, (_, _, _, path) in enumerate(flops)])
    forcing = []
    for number, (instance, master) in enumerate(macros):
        pin, bits, _ = MACRO_OUTPUTS[master]
        forcing.append(f"dut.{instance}.{pin} = macro_outputs[base + {number}][{bits - 1}:0];")
    lines += task("force_macros(int base)", forcing)
    (out / "capture_rtl.svh").write_text("\n".join(lines) + "\n")

    # loads and held inputs of each seed, loads in flop order
    for seed in arguments.seeds:
        draw = random.Random(seed)
        folder = out / f"seed{seed}"
        folder.mkdir(exist_ok=True)
        loads = []
        for pattern in range(arguments.patterns):
            loads.append([draw.getrandbits(1) for _ in flops])
        with open(folder / "inputs.mem", "w") as handle:
            for pattern in range(arguments.patterns):
                handle.write(format(draw.getrandbits(input_bits), f"0{input_bits}b") + "\n")
        with open(folder / "load.mem", "w") as handle:
            for pattern in range(arguments.patterns):
                handle.write("\n".join(str(value) for value in loads[pattern]) + "\n")
    print(f"scan capture {level}: {len(chains)} chains, {len(flops)} flops mapped to RTL registers, "
          f"{len(macros)} macros, {len(arguments.seeds)} seeds of {arguments.patterns} patterns")
    return 0


def read_bits(path, count):
    """Values of a one-bit memory file as '0', '1' or 'x'."""
    values = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line not in ("0", "1", "x", "z", "X", "Z"):
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        values.append("x" if line in "xzXZ" else line)
    if len(values) != count:
        raise ValueError(f"{path}: {len(values)} values, expected {count}")
    return values


def judge(arguments):
    level = arguments.level
    out = arguments.out
    flops = []
    for number, line in enumerate((out / "flops.txt").read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{out / 'flops.txt'}:{number}: unreadable line '{line}'")
        flops.append((int(words[0]), int(words[1]), words[2], words[3]))
    chains = max(flop[0] for flop in flops) + 1
    depends, clock_depends, macros = macro_dependence(level, arguments.folders, arguments.cells)
    missing = [name for name in depends if name not in {flop[2] for flop in flops}]
    if missing:
        raise ValueError(f"{len(missing)} flops in a macro's cone are not on a chain, first {missing[0]}")

    patterns = arguments.patterns
    total = len(flops) * patterns
    compared = 0
    left_out = {}
    left_macros = {}
    left_per_macro = {macro: 0 for macro in macros}
    mismatches = []
    unknown = []
    unreadable = []
    load_errors = 0
    per_chain = [0] * chains
    changed = [0] * chains
    for seed in arguments.seeds:
        folder = out / f"seed{seed}"
        log = (folder / "netlist.log").read_text()
        result = re.search(r"^CAPTURE NETLIST DONE patterns (\d+) load errors (\d+)$", log, re.M)
        if not result or int(result.group(1)) != patterns:
            raise ValueError(f"{folder / 'netlist.log'}: the netlist run did not finish its patterns")
        load_errors += int(result.group(2))
        loaded = read_bits(folder / "load.mem", total)
        captured = read_bits(folder / "captured.mem", total)
        readback = read_bits(folder / "readback.mem", total)
        expected = read_bits(folder / "expected.mem", total)
        outputs = [line.strip() for line in (folder / "macro_outputs.mem").read_text().splitlines()
                   if line.strip() and not line.startswith("//")]
        if len(outputs) != patterns * max(len(macros), 1) and macros:
            raise ValueError(f"{folder / 'macro_outputs.mem'}: {len(outputs)} words for {patterns} patterns")
        for pattern in range(patterns):
            unknown_macros = {macro for number, macro in enumerate(macros)
                              if re.search("[xzXZ]", outputs[pattern * len(macros) + number])}
            base = pattern * len(flops)
            for number, (chain, position, name, path) in enumerate(flops):
                at = base + number
                if readback[at] != loaded[at]:
                    unreadable.append(f"{path} (load {loaded[at]}, read {readback[at]})")
                    continue
                # An unknown gate enable gives an unknown clock edge. The RTL
                # register loads D on it, while the cell model holds Q only
                # where D equals Q, so such a bit is left out as well.
                want = expected[at]
                gated = [macro for macro in clock_depends.get(name, []) if macro in unknown_macros]
                if want == "x" or (gated and captured[at] == "x"):
                    blamed = [macro for macro in depends.get(name, []) if macro in unknown_macros]
                    if blamed:
                        left_out.setdefault(name, set()).add((seed, pattern))
                        left_macros.setdefault(name, set()).update(blamed)
                        for macro in blamed:
                            left_per_macro[macro] += 1
                    else:
                        unknown.append(f"seed {seed} pattern {pattern} {path}")
                    continue
                compared += 1
                per_chain[chain] += 1
                if want != loaded[at]:
                    changed[chain] += 1
                if captured[at] != want:
                    mismatches.append(f"seed {seed} pattern {pattern} chain {chain} position {position} "
                                      f"{path}: captured {captured[at]}, RTL {want}")

    # left-out registers, then every register whose capture depends on a macro
    report = out / "macro_dependent.txt"
    seeds = " ".join(str(seed) for seed in arguments.seeds)
    with open(report, "w") as handle:
        handle.write(f"# written by scripts/capture_bench.py judge {level}, seeds {seeds} of {patterns} patterns\n")
        handle.write("# left-out REGISTER_BIT PATTERNS_LEFT_OUT MACROS_WITH_UNKNOWN_OUTPUT\n")
        for name in sorted(left_out, key=register_path):
            cases = left_out[name]
            handle.write(f"left-out {register_path(name)} {len(cases)} {' '.join(sorted(left_macros[name]))}\n")
        handle.write("# depends MACRO REGISTER_BIT [clock], compared wherever the macro output was known\n")
        handle.write("# a register marked clock has its clock gate enable in the macro's cone\n")
        for macro in macros:
            for name in sorted((flop for flop, sources in depends.items() if macro in sources), key=register_path):
                through = " clock" if macro in clock_depends.get(name, []) else ""
                handle.write(f"depends {macro} {register_path(name)}{through}\n")

    for line in unreadable[:5]:
        print(f"scan capture {level}: register not written by its RTL path: {line}")
    for line in unknown[:5]:
        print(f"scan capture {level}: RTL next state unknown without an unknown macro output: {line}")
    for line in mismatches[:10]:
        print(f"scan capture {level}: mismatch {line}")
    idle = [chain for chain in range(chains) if per_chain[chain] == 0 or changed[chain] == 0]
    for chain in range(chains):
        print(f"scan capture {level}: chain {chain}: {per_chain[chain]} bits compared, "
              f"{changed[chain]} of them changed by the capture")
    for macro in macros:
        count = sum(1 for sources in depends.values() if macro in sources)
        gated = sum(1 for sources in clock_depends.values() if macro in sources)
        print(f"scan capture {level}: {macro}: {count} flops depend on its output, {gated} of them through "
              f"a clock gate, {left_per_macro[macro]} bits left out while it was unknown")
    left_bits = sum(len(cases) for cases in left_out.values())
    failed = mismatches or unknown or unreadable or idle or load_errors
    print(f"scan capture {level}: {'FAIL' if failed else 'PASS'} ({compared} bits compared, "
          f"{left_bits} left out, {len(mismatches)} mismatches, {len(unknown)} unknown, "
          f"{len(unreadable)} unmapped, {load_errors} load errors, {len(idle)} chains not exercised; "
          f"{len(arguments.seeds)} seeds of {patterns} patterns, list in {report})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("level", choices=["omx", "omx_lane"])
    parser.add_argument("build", type=Path, help="build folder with omx_lane/ and omx/")
    parser.add_argument("out", type=Path, help="folder of the generated files and the runs")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--cells", type=Path, help="folder of the kit's cell models")
    parser.add_argument("--top", type=Path, help="folder of the top's final layout, if not omx/ of the build")
    arguments = parser.parse_args()
    arguments.folders = {"omx_lane": arguments.build / "omx_lane", "omx": arguments.top or arguments.build / "omx"}
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (OSError, ValueError) as error:
        print(f"scan capture {arguments.level}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
