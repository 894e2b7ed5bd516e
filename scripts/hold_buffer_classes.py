#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

CLASSES = {
    "a": "shift into SI across clock gates",
    "b": "shift into SI within one clock domain",
    "c": "functional (D, SRAM, gate enable)",
    "d": "port or partition pin",
    "e": "shared by a shift and a functional path",
}


def fail(message):
    print(f"hold_buffer_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Library:
    def __init__(self):
        self.directions = {}
        self.area = {}
        self.sequential = set()
        self.gates = set()

    def read_liberty(self, path):
        text = read_text(path)
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            cell = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            self.area[cell] = float(area.group(1)) if area else 0.0
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M):
                self.sequential.add(cell)
            if re.search(r"clock_gating_integrated_cell", body):
                self.gates.add(cell)
            pins = self.directions.setdefault(cell, {})
            for pin in re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.M | re.S):
                pins.setdefault(pin.group(1), pin.group(3))

    def read_verilog_ports(self, path, module):
        text = read_text(path)
        match = re.search(rf"^module\s+{module}\b(.*?)endmodule", text, re.M | re.S)
        if not match:
            fail(f"no module {module} in {path}")
        pins = self.directions.setdefault(module, {})
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", match.group(1), re.M):
            for name in declaration.group(2).split(","):
                pins[name.strip()] = declaration.group(1)
        self.area.setdefault(module, 0.0)


def identifiers(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in split_top(expression[1:-1])]
    return [expression] if expression else []


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        text = read_text(path)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
        if not module:
            fail(f"no module in {path}")
        self.name = module.group(1)
        body = module.group(3)
        self.library = library
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                for name in match.group(4).split(","):
                    name = clean(name)
                    if match.group(2) is None:
                        bits = [name]
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                    (self.inputs if head == "input" else self.outputs).update(bits)
                continue
            if head in ("wire", "reg", "supply0", "supply1"):
                continue
            if head == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.alias[clean(match.group(1))] = clean(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"cannot read statement: {statement[:120]}")
            cell, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            if cell not in library.directions:
                if connections.strip():
                    fail(f"no view for cell {cell} of {instance}")
                continue
            self.cells[instance] = cell
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
                nets = identifiers(pin.group(2))
                direction = library.directions[cell].get(pin.group(1))
                if direction is None:
                    fail(f"cell {cell} has no pin {pin.group(1)}")
                width = len(nets)
                for position, net in enumerate(nets):
                    net = clean(net)
                    if re.match(r"^\d+'[bhd]", net):
                        continue
                    label = pin.group(1) if width == 1 else f"{pin.group(1)}[{width - 1 - position}]"
                    self.pins.setdefault(instance, {})[label] = net
                    if direction == "output":
                        self.drivers[net] = (instance, label)
                    else:
                        self.loads[net].append((instance, label))
        for port, net in self.alias.items():
            self.loads[net].append((None, port))

    def kind(self, instance):
        cell = self.cells[instance]
        if cell in self.library.gates:
            return "gate"
        if cell in self.library.sequential:
            return "register"
        if cell.startswith("fake"):
            return "sram"
        if not cell.endswith(("_R", "_L", "_SL")):
            return "partition"
        if cell.startswith("TIE"):
            return "constant"
        return "logic"

    def outputs_of(self, instance):
        cell = self.cells[instance]
        return [net for label, net in self.pins.get(instance, {}).items()
                if self.library.directions[cell].get(label.split("[")[0]) == "output"]

    def inputs_of(self, instance):
        cell = self.cells[instance]
        return [net for label, net in self.pins.get(instance, {}).items()
                if self.library.directions[cell].get(label.split("[")[0]) != "output"]

    def endpoints(self, net):
        found = set()
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            if current in self.outputs:
                found.add(("port", current))
            for instance, label in self.loads.get(current, []):
                if instance is None:
                    found.add(("port", label))
                    continue
                kind = self.kind(instance)
                if kind == "logic":
                    for following in self.outputs_of(instance):
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
                else:
                    found.add((kind, f"{instance}/{label}"))
        return found

    def startpoints(self, net):
        found = set()
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            if current in self.inputs:
                found.add(("port", current))
                continue
            if current not in self.drivers:
                fail(f"net {current} has no driver")
            instance, label = self.drivers[current]
            kind = self.kind(instance)
            if kind == "logic":
                for preceding in self.inputs_of(instance):
                    if preceding not in seen:
                        seen.add(preceding)
                        queue.append(preceding)
            else:
                found.add((kind, f"{instance}/{label}"))
        return found

    def clock_domain(self, instance):
        """The clock gate above a register, or free."""
        net = self.pins[instance].get("CLK")
        if net is None:
            fail(f"register {instance} has no CLK pin")
        for _ in range(64):
            if net in self.inputs:
                return "free"
            driver, _label = self.drivers[net]
            kind = self.kind(driver)
            if kind == "gate":
                return driver
            inputs = self.inputs_of(driver)
            if kind != "logic" or len(inputs) != 1:
                return "free"
            net = inputs[0]
        fail(f"clock of {instance} passes more than 64 cells")


def classify(netlist, instance):
    cell = netlist.cells[instance]
    pins = netlist.pins[instance]
    outputs = netlist.outputs_of(instance)
    inputs = netlist.inputs_of(instance)
    if len(outputs) != 1 or len(inputs) != 1:
        fail(f"{instance} ({cell}) is not a one-input, one-output buffer")
    ends = netlist.endpoints(outputs[0])
    starts = netlist.startpoints(inputs[0])
    if not ends:
        fail(f"{instance} reaches no endpoint")
    if not starts:
        fail(f"{instance} is reached from no startpoint")
    if any(kind in ("port", "partition") for kind, _name in ends | starts):
        return "d", starts, ends
    shift = {name for kind, name in ends if kind == "register" and name.endswith("/SI")}
    if not shift:
        return "c", starts, ends
    launches = [name.rsplit("/", 1)[0] for kind, name in starts if kind == "register"]
    if len(launches) != len(starts):
        fail(f"{instance} shifts into {sorted(shift)[0]} from a start that is no register")

    # A buffer on the trunk of a register output that feeds both the next
    # scan input and logic delays both paths, so it gets a class of its own.
    if len(shift) != len(ends):
        return "e", starts, ends
    domains = {netlist.clock_domain(launch) for launch in launches}
    domains |= {netlist.clock_domain(name.rsplit("/", 1)[0]) for name in shift}
    return ("a" if len(domains) > 1 else "b"), starts, ends


def main():
    parser = argparse.ArgumentParser(description="class, area and power of the top's hold buffers")
    parser.add_argument("--build", required=True, help="the top's build folder (holds 11_final.v)")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lane-netlist", help="the lane's routed netlist, for its pin directions")
    parser.add_argument("--power", help="per-instance power table of the sign-off power run")
    parser.add_argument("--label", default="")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    netlist_path = build / "11_final.v"
    lane_path = Path(arguments.lane_netlist) if arguments.lane_netlist else build.parent / "omx_lane" / "11_final.v"
    power_path = Path(arguments.power) if arguments.power else build.parent / "signoff" / build.name / "power" / "instances.tsv"
    for path in (netlist_path, lane_path, power_path):
        if not path.is_file():
            fail(f"missing input {path}")

    library = Library()
    lib_folder = Path(arguments.platform) / "lib" / "NLDM"
    libraries = sorted(lib_folder.glob("asap7sc7p5t_*_TT_*.lib*")) + sorted(lib_folder.glob("fake*.lib"))
    if not libraries:
        fail(f"no Liberty files in {lib_folder}")
    for path in libraries:
        library.read_liberty(path)
    library.read_verilog_ports(lane_path, "omx_lane")
    netlist = Netlist(netlist_path, library)

    power = {}
    with open(power_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            fail(f"{power_path} has no instance and total_w columns")
        name_column, total_column = header.index("instance"), header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[name_column].startswith(arguments.prefix):
                power[fields[name_column]] = float(fields[total_column])

    buffers = sorted(name for name in netlist.cells if re.fullmatch(rf"{arguments.prefix}\d+", name))
    if not buffers:
        fail(f"no instance named {arguments.prefix}* in {netlist_path}")
    totals = {key: [0, 0.0, 0.0] for key in CLASSES}
    pairs = collections.Counter()
    cells = collections.Counter()
    rows = []
    for instance in buffers:
        if instance not in power:
            fail(f"{instance} is missing from {power_path}")
        kind, starts, ends = classify(netlist, instance)
        cell = netlist.cells[instance]
        totals[kind][0] += 1
        totals[kind][1] += library.area[cell]
        totals[kind][2] += power[instance]
        cells[(kind, cell)] += 1
        if kind in ("a", "e"):
            launch = sorted(name for _kind, name in starts)[0].rsplit("/", 1)[0]
            capture = sorted(name for _kind, name in ends if name.endswith("/SI"))[0].rsplit("/", 1)[0]
            pair = tuple("free" if domain == "free" else "gated"
                         for domain in (netlist.clock_domain(launch), netlist.clock_domain(capture)))
            if kind == "e":
                pair = ("shared", "across gates" if len(set(pair)) > 1 or
                        netlist.clock_domain(launch) != netlist.clock_domain(capture) else "one domain")
            pairs[pair] += 1
        rows.append((instance, cell, kind, sorted(name for _kind, name in starts)[0],
                     sorted(name for _kind, name in ends)[0], len(ends)))
    if sum(total[0] for total in totals.values()) != len(buffers):
        fail("a buffer was counted in no class")

    with open(arguments.out, "w") as out:
        print(f"scripts/hold_buffer_classes.py on {arguments.label or build.resolve()}", file=out)
        print(f"hold buffers {len(buffers)}; power at TT on the workload from {power_path.name} of the sign-off power run",
              file=out)
        print("", file=out)
        print(f"{'class':<5} {'paths':<40} {'count':>6} {'area um2':>9} {'power uW':>9}", file=out)
        for key, text in CLASSES.items():
            count, area, watts = totals[key]
            print(f"{key:<5} {text:<40} {count:>6} {area:>9.2f} {watts * 1e6:>9.2f}", file=out)
        count = len(buffers)
        area = sum(total[1] for total in totals.values())
        watts = sum(total[2] for total in totals.values())
        print(f"{'all':<5} {'':<40} {count:>6} {area:>9.2f} {watts * 1e6:>9.2f}", file=out)
        print("", file=out)
        print("classes a and e by the clocks of the launching and the capturing register", file=out)
        for (launch, capture), number in sorted(pairs.items()):
            print(f"  {launch} to {capture}: {number}", file=out)
        print("", file=out)
        print("cells by class", file=out)
        for (key, cell), number in sorted(cells.items()):
            print(f"  {key} {cell}: {number}", file=out)
        print("", file=out)
        print(f"{'buffer':<12} {'cell':<20} {'class':<5} {'start':<60} {'end':<60} ends", file=out)
        for instance, cell, kind, start, end, ends in rows:
            print(f"{instance:<12} {cell:<20} {kind:<5} {start:<60} {end:<60} {ends}", file=out)
    for key, text in CLASSES.items():
        print(f"{key} {text}: {totals[key][0]}")


if __name__ == "__main__":
    main()
