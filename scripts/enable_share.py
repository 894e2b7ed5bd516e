#!/usr/bin/env python3
import argparse
import collections
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
ROOT_CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]


def fail(message):
    print(f"enable_share: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode}, see {log}")


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


class Netlist:
    def __init__(self, module, inputs):
        self.module = module
        self.cells = module["cells"]
        self.names = {}
        self.rank = {}
        self.labels = {}
        self.buses = {}
        for name, net in module["netnames"].items():
            if name.startswith("$") or "$" in name.split(".")[-1]:
                continue
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            bus_rank = (name in inputs, -name.count("."), len(name))
            if tuple(net["bits"]) not in self.buses or bus_rank < self.buses[tuple(net["bits"])][0]:
                self.buses[tuple(net["bits"])] = (bus_rank, name)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                index = offset + (width - 1 - position if upto else position)
                label = name if width == 1 else f"{name}[{index}]"
                self.labels.setdefault(bit, []).append(label)
                rank = (name in inputs, -label.count("."), len(label))
                if bit not in self.names or rank < self.rank[bit]:
                    self.names[bit] = label
                    self.rank[bit] = rank
        self.ports = {bits[0]: name for name, port in module["ports"].items() for bits in [port["bits"]] if len(bits) == 1}
        self.driver = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for position, bit in enumerate(bits):
                        self.driver[bit] = (cell_name, port, position)

    def signal(self, bits, depth):
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        if len(bits) == 1:
            return self.expression(bits[0], depth)
        if tuple(bits) in self.buses:
            return self.buses[tuple(bits)][1]
        return "{" + ", ".join(self.expression(bit, depth) for bit in reversed(bits)) + "}"

    def expression(self, bit, depth=3):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit in self.names:
            return self.names[bit]
        if bit not in self.driver or depth == 0:
            return f"n{bit}"
        cell_name, port, position = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        inputs = cell["connections"]
        if kind in ("$not", "$logic_not") and len(inputs["Y"]) == 1:
            return "!" + wrap(self.signal(inputs["A"], depth - 1))
        if kind in ("$reduce_or", "$reduce_bool"):
            return "|" + wrap(self.signal(inputs["A"], depth - 1))
        if kind == "$reduce_and":
            return "&" + wrap(self.signal(inputs["A"], depth - 1))
        operators = {"$and": "&", "$logic_and": "&&", "$or": "|", "$logic_or": "||", "$xor": "^",
                     "$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
        if kind in operators:
            if kind in ("$and", "$or", "$xor") and len(inputs["Y"]) > 1:
                left, right = [inputs["A"][position]], [inputs["B"][position]]
            else:
                left, right = inputs["A"], inputs["B"]
            return f"{wrap(self.signal(left, depth - 1))} {operators[kind]} {wrap(self.signal(right, depth - 1))}"
        if kind == "$mux":
            width = len(inputs["Y"])
            select = self.signal(inputs["S"], depth - 1)
            high = self.signal(inputs["B"][position:position + 1] if width > 1 else inputs["B"], depth - 1)
            low = self.signal(inputs["A"][position:position + 1] if width > 1 else inputs["A"], depth - 1)
            return f"{wrap(select)} ? {wrap(high)} : {wrap(low)}"
        return f"{kind.lstrip('$')}({cell_name.split('$')[0] or 'n'}{bit})"


def wrap(text):
    return f"({text})" if " " in text else text


def input_ports(design, top):
    inputs = set()
    for name, module in design["modules"].items():
        if f"${top}." not in name:
            continue
        path = name.split(f"${top}.", 1)[1]
        for port, value in module["ports"].items():
            if value["direction"] == "input":
                inputs.add(f"{path}.{port}")
    return inputs


def register_name(netlist, cell_name, cell, inputs):
    # the bits of a register that drives a submodule input also carry the port name, which is never the register
    labels = []
    for bit in cell["connections"]["Q"]:
        names = [label for label in netlist.labels.get(bit, []) if re.sub(r"(\[\d+\])+$", "", label) not in inputs]
        if names:
            label = min(names, key=lambda label: (-label.count("."), len(label)))
            labels.append(re.sub(r"(\[\d+\])+$", "", label))
    if labels:
        return collections.Counter(labels).most_common(1)[0][0]
    name = cell_name.lstrip("\\")
    name = re.sub(r"^\$memory\\?", "", name)
    name = re.sub(r"^\$driver\$", "", name)
    return re.sub(r"\$.*$", "", name) or cell_name


def root_clock(netlist, bit):
    gates = []
    for _ in range(16):
        if bit in netlist.ports:
            return netlist.ports[bit], gates
        if bit not in netlist.driver:
            break
        cell_name, port, position = netlist.driver[bit]
        cell = netlist.cells[cell_name]
        connections = cell["connections"]
        if cell["type"].startswith("ICG"):
            gates.append(connections["ENA"][0])
            bit = connections["CLK"][0]
        elif cell["type"].startswith("AO22"):
            bit = connections["B1"][0]
        else:
            break
    return netlist.names.get(bit, f"n{bit}"), gates


def scope(register):
    for lane in LANES:
        if register.startswith(lane + "."):
            return "omx_lane", lane, register[len(lane) + 1:]
    return "omx", "", register


def unit_of(register):
    parts = register.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def collect_groups(netlist, inputs):
    groups = collections.OrderedDict()
    for cell_name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in FLOPS:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        register = register_name(netlist, cell_name, cell, inputs)
        level, lane, local = scope(register)
        clock, gates = root_clock(netlist, connections["CLK"][0])
        if lane and clock.startswith("rx_clk"):
            clock = "rx_clk"
        enable = None
        if "EN" in connections:
            enable = (connections["EN"][0], int(parameters["EN_POLARITY"], 2))
        reset = None
        if kind in ("$sdff", "$sdffe"):
            reset = (connections["SRST"][0], int(parameters["SRST_POLARITY"], 2))
        if enable is None and not gates:
            reset = None
        key = (level, lane, clock, tuple(sorted(set(gates))), enable, reset)
        group = groups.setdefault(key, {"level": level, "clock": clock, "registers": collections.Counter(),
                                        "instances": collections.defaultdict(list)})
        width = len(connections["Q"])
        group["registers"][local if lane else register] += width
        group["instances"][lane].append({"gates": gates, "enable": enable, "reset": reset, "clock_bit": connections["CLK"][0]})
    return groups


def describe(netlist, lane, entry):
    def label(bit, polarity):
        text = netlist.expression(bit)
        if lane:
            text = text.replace(lane + ".", "")
        text = re.sub(r"\bn\d+\b", "...", text)
        return text if polarity else "!" + wrap(text)
    enable = label(*entry["enable"]) if entry["enable"] else ""
    reset = label(*entry["reset"]) if entry["reset"] else ""
    gates = " & ".join(label(bit, 1) for bit in sorted(set(entry["gates"])))
    return enable, reset, gates


def main():
    parser = argparse.ArgumentParser(description="Clock-enable groups of the registers and their active share on the workload run.")
    parser.add_argument("build", help="build folder that holds the sign-off output (signoff/omx, signoff/omx_lane)")
    parser.add_argument("--work", help="scratch folder (default BUILD/enable_share)")
    parser.add_argument("--out", default="runs/power_1_1_3_groups.tsv")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=0.941)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="tabulate the counts of the last run in the scratch folder")
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator", "make"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    root = Path.cwd()
    build = Path(arguments.build).resolve()
    work = Path(arguments.work or build / "enable_share").resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((root / "design.json").read_text())
    models = build / "signoff/omx/activity/models.sv"
    top_power = build / "signoff/omx/power/instances.tsv"
    lane_power = build / "signoff/omx_lane/power/instances.tsv"
    for path in (models, top_power, lane_power):
        if not path.exists():
            fail(f"{path} missing")

    # elaborate and extract enables
    sources = [str(root / name) for name in design["files"]]
    cells = set(module_names(models)) | {name for name in design["macros"] if name != "omx_lane"}
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in sorted(cells))
    script = work / "groups.ys"
    script.write_text(
        f"read_slang --top {design['top']} {blackboxes} {models} {' '.join(sources)}\n"
        f"hierarchy -top {design['top']}\n"
        "proc\n"
        "flatten\n"
        "memory\n"
        "opt -full\n"
        "opt_dff\n"
        "opt_merge -share_all\n"
        "opt_clean\n"
        "write_json groups.json\n")
    run(["yosys", "-q", "-l", "groups.log", "groups.ys"], work / "groups.yosys.log", cwd=work)
    (work / "hierarchy.ys").write_text(
        f"read_slang --keep-hierarchy --top {design['top']} {blackboxes} {models} {' '.join(sources)}\n"
        "write_json hierarchy.json\n")
    run(["yosys", "-q", "-l", "hierarchy.log", "hierarchy.ys"], work / "hierarchy.yosys.log", cwd=work)
    module = json.loads((work / "groups.json").read_text())["modules"][design["top"]]
    inputs = input_ports(json.loads((work / "hierarchy.json").read_text()), design["top"])
    netlist = Netlist(module, inputs)
    groups = collect_groups(netlist, inputs)

    # probe every enable, reset and gate bit through one output port
    probe_bits = []
    index = {}

    def probe(bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit not in index:
            index[bit] = len(probe_bits)
            probe_bits.append(bit)
        return f"probe[{index[bit]}]"

    def term(bit, polarity):
        return probe(bit) if polarity else f"!{probe(bit)}"

    lines = []
    counters = []
    for number, (key, group) in enumerate(groups.items()):
        for lane, entries in group["instances"].items():
            conditions = collections.OrderedDict()
            for entry in entries:
                parts = [term(bit, 1) for bit in sorted(set(entry["gates"]))]
                load = []
                if entry["enable"]:
                    load.append(term(*entry["enable"]))
                if entry["reset"]:
                    load.append(term(*entry["reset"]))
                if load:
                    parts.append("(" + " | ".join(load) + ")")
                conditions["&".join(parts) or "1'b1"] = entry
            if len(conditions) > 1:
                fail(f"group {number} in {lane or 'top'} has {len(conditions)} different conditions")
            condition = next(iter(conditions))
            clock = group["clock"]
            if clock == "rx_clk":
                clock = "rx_clk" + lane[-1]
            if clock not in ROOT_CLOCKS:
                fail(f"group {number} runs on {clock}, which is no clock port")
            slot = len(counters)
            counters.append((number, lane, clock))
            lines.append(f"  always @(posedge {clock}) if ({condition}) active[{slot}] <= active[{slot}] + 1;")
    if not probe_bits:
        fail("no enable found")

    module["ports"]["share_probe"] = {"direction": "output", "bits": probe_bits}
    module["netnames"]["share_probe"] = {"hide_name": 0, "bits": probe_bits, "attributes": {"keep": "00000000000000000000000000000001"}}
    (work / "probed.json").write_text(json.dumps({"creator": "enable_share", "modules": {design["top"]: module}}))
    (work / "probed.ys").write_text(
        "read_json probed.json\n"
        "bmuxmap\n"
        "demuxmap\n"
        "bwmuxmap\n"
        f"select {design['top']}\n"
        "write_verilog -noattr -selected flat.v\n")
    run(["yosys", "-q", "-l", "probed.log", "probed.ys"], work / "probed.yosys.log", cwd=work)

    clocks = ", ".join(f"input wire {clock}" for clock in ROOT_CLOCKS)
    monitor = [
        f"module share_monitor(input wire [{len(probe_bits) - 1}:0] probe, {clocks});",
        f"  longint unsigned active [{len(counters)}];",
        f"  longint unsigned cycles [{len(ROOT_CLOCKS)}];",
        f"  initial begin for (int i = 0; i < {len(counters)}; i++) active[i] = 0; for (int i = 0; i < {len(ROOT_CLOCKS)}; i++) cycles[i] = 0; end",
    ]
    for position, clock in enumerate(ROOT_CLOCKS):
        monitor.append(f"  always @(posedge {clock}) cycles[{position}] <= cycles[{position}] + 1;")
    monitor += lines
    monitor += [
        "  final begin",
        "    int file;",
        f"    file = $fopen(\"{work / 'counts.txt'}\", \"w\");",
        f"    for (int i = 0; i < {len(ROOT_CLOCKS)}; i++) $fwrite(file, \"cycles %0d %0d\\n\", i, cycles[i]);",
        f"    for (int i = 0; i < {len(counters)}; i++) $fwrite(file, \"active %0d %0d\\n\", i, active[i]);",
        "    $fclose(file);",
        "  end",
        "endmodule",
        f"bind {design['top']} share_monitor share_monitor(.probe(share_probe), " + ", ".join(f".{clock}({clock})" for clock in ROOT_CLOCKS) + ");",
    ]
    (work / "monitor.sv").write_text("\n".join(monitor) + "\n")

    # workload run of the locked bench
    bench = design["bench"]
    if not arguments.reuse:
        objects = work / "obj"
        if objects.exists():
            shutil.rmtree(objects)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", str(objects),
                   "-o", "bench", "-j", str(arguments.threads), "--output-groups", str(arguments.threads),
                   "--output-split-cfuncs", "1000", f"-I{root / 'tb'}", f"-I{root / 'rtl'}", f"-I{root}",
                   str(work / "flat.v"), str(models), *[str(root / name) for name in bench["files"]], str(work / "monitor.sv")]
        run(command, work / "build.log", cwd=root)
        (work / "counts.txt").unlink(missing_ok=True)
        run([str(objects / "bench"), f"+verilator+seed+{arguments.seed}", f"+test={arguments.test}",
             f"+period_ns={arguments.period}"], work / "run.log", cwd=root)
        log = (work / "run.log").read_text()
        if "BENCH PASS" not in log or not (work / "counts.txt").exists():
            fail(f"the {arguments.test} run did not pass, see {work / 'run.log'}")
    cycles = {}
    active = {}
    for line in (work / "counts.txt").read_text().splitlines():
        kind, slot, value = line.split()
        if kind == "cycles":
            cycles[ROOT_CLOCKS[int(slot)]] = int(value)
        else:
            active[int(slot)] = int(value)
    if len(active) != len(counters):
        fail("the monitor wrote fewer counts than it has groups")

    # register power by RTL name
    def register_power(path):
        power = collections.Counter()
        with open(path) as table:
            next(table)
            for row in table:
                fields = row.rstrip("\n").split("\t")
                if "$_" not in fields[0] and "DFF" not in fields[1] and "SDF" not in fields[1]:
                    continue
                if not re.search(r"DFF|SDF", fields[1]):
                    continue
                name = re.sub(r"\$.*$", "", fields[0])
                name = re.sub(r"(\[\d+\])+$", "", name)
                power[name] += float(fields[5])
        return power
    powers = {"omx": register_power(top_power), "omx_lane": register_power(lane_power)}

    # table
    shares = collections.defaultdict(list)
    for slot, (number, lane, clock) in enumerate(counters):
        shares[number].append(active[slot] / cycles[clock] if cycles[clock] else float("nan"))
    bits_of = {"omx": collections.Counter(), "omx_lane": collections.Counter()}
    for group in groups.values():
        if next(iter(group["instances"])) not in ("", LANES[0]):
            continue
        for name, width in group["registers"].items():
            bits_of[group["level"]][name] += width
    rows = []
    for number, (key, group) in enumerate(groups.items()):
        lane = next(iter(group["instances"]))
        entry = group["instances"][lane][0]
        enable, reset, gates = describe(netlist, lane, entry)
        registers = group["registers"]
        bits = sum(registers.values())
        if group["level"] == "omx_lane":
            bits //= len(group["instances"])
        if not enable and not gates:
            by_unit = collections.defaultdict(collections.Counter)
            for name, width in registers.items():
                by_unit[unit_of(name)][name] = width
            for unit, members in by_unit.items():
                found = [name for name in members if name in powers[group["level"]]]
                power_mw = sum(powers[group["level"]][name] * members[name] / bits_of[group["level"]][name] for name in found) * 1e3 if found else None
                rows.append({"level": group["level"], "clock": group["clock"], "unit": unit, "bits": sum(members.values()),
                             "enable": "(none)", "reset": "", "gate": "", "share": sum(shares[number]) / len(shares[number]),
                             "registers": sorted({name.split(".")[-1] for name in members}), "power": power_mw})
            continue
        units = sorted({unit_of(name) for name in registers})
        common = [parts[0] for parts in zip(*[unit.split(".") for unit in units]) if len(set(parts)) == 1]
        unit = ".".join(common) or "(top)"
        names = sorted(registers, key=lambda name: -registers[name])
        local_names = sorted({name.split(".")[-1] for name in names})
        value = sum(shares[number]) / len(shares[number])
        power = powers[group["level"]]
        found = [name for name in registers if name in power]
        power_mw = sum(power[name] * registers[name] / bits_of[group["level"]][name] for name in found) * 1e3 if found else None
        rows.append({"level": group["level"], "clock": group["clock"], "unit": unit or "(top)", "bits": bits,
                     "enable": enable or ("(none)" if not gates else "(gate only)"), "reset": reset, "gate": gates,
                     "share": value, "registers": local_names, "power": power_mw,
                     "mapped": f"{len(found)}/{len(registers)}"})

    merged = collections.OrderedDict()
    for row in rows:
        key = (row["level"], row["clock"], row["enable"], row["reset"], row["gate"])
        if row["level"] == "omx":
            key += (row["unit"], tuple(row["registers"]))
        elif row["enable"] == "(none)":
            key += (row["unit"],)
        merged.setdefault(key, []).append(row)
    rows = []
    for key, copies in merged.items():
        row = dict(copies[0])
        if row["level"] == "omx_lane":
            if len(copies) != len(LANES):
                fail(f"lane group {row['enable']} is found in {len(copies)} lanes")
            row = dict(min(copies, key=lambda copy: copy["bits"]))
        row["share"] = sum(copy["share"] for copy in copies) / len(copies)
        rows.append(row)

    output = root / arguments.out
    output.parent.mkdir(parents=True, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True).stdout.strip()
    with open(output, "w") as table:
        table.write(f"# generated by scripts/enable_share.py at commit {commit or 'unknown'} from the {arguments.test} run "
                    f"(seed {arguments.seed}, core period {arguments.period} ns, {cycles['core_clk']} core cycles), "
                    f"register power from signoff/*/power/instances.tsv of {build.name}\n")
        table.write("level\tclock\tunit\tbits\tenable\tsync_reset\tclock_gate\tactive_share\tregister_mw\tregisters\n")
        order = sorted(rows, key=lambda row: (row["level"] != "omx", row["clock"], row["unit"], -row["bits"], row["enable"], row["registers"]))
        for row in order:
            power = f"{row['power']:.4f}" if row["power"] is not None else ""
            names = ",".join(row["registers"])
            if len(names) > 160:
                names = names[:157] + "..."
            table.write(f"{row['level']}\t{row['clock']}\t{row['unit']}\t{row['bits']}\t{row['enable']}\t{row['reset']}\t"
                        f"{row['gate']}\t{row['share']:.4f}\t{power}\t{names}\n")
    print(f"{len(rows)} groups, {cycles['core_clk']} core cycles, written to {output}")


if __name__ == "__main__":
    main()
