#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL LEVEL_DIR [--stage NAME]

Reads the stage's DEF (6_place by default) and the floorplan's DEF from the
level's build folder, the settings and pin order from flow/, and the LEF
views of the kit, the macros and the lane. Prints one line per finding and
exits 1 if there is any, or if an input is missing or cannot be read.
"""
import argparse
import os
import pathlib
import re
import sys

TARGETS = {
    "omx_lane": {"utilization": 0.58, "top_layer": "M6", "supply_pins": "M6",
                 "strap_layers": {"M1", "M2", "M5", "M6"}, "chains": 2},
    "omx": {"utilization": 0.52, "top_layer": "M7", "supply_pins": None,
            "strap_layers": {"M1", "M2", "M5", "M7", "M8", "M9"}, "chains": 4},
}
# the floorplan holds the target to two points; placement may add eight
FLOORPLAN_TOLERANCE = 0.02
PLACEMENT_GROWTH = 0.08
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNC_FIRST_STAGE = re.compile(r"sync\.stage1")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failure(Exception):
    pass


def tcl_settings(path):
    """Values of the plain 'set NAME VALUE' lines of a settings file."""
    values = {}
    text = path.read_text()
    position = 0
    pattern = re.compile(r"^\s*set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return values
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            values[match.group(1)] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            values[match.group(1)] = text[start:end].strip()
            position = end


def tcl_words(text):
    return re.findall(r"\{[^{}]*\}|\S+", text)


def pin_order(path):
    """[(edge, group, [pins])] from a pin order file, buses expanded."""
    groups, edge, group, pins = [], None, None, []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        word = line.split()
        if word[0] in ("edge", "group"):
            if pins:
                groups.append((edge, group, pins))
            pins = []
            if word[0] == "edge":
                edge = word[1]
            else:
                group = word[1]
            continue
        bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", line)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            pins.extend(f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step))
        else:
            pins.append(line)
    if pins:
        groups.append((edge, group, pins))
    return groups


def read_lef(path, masters):
    """Size, class and pin directions of each macro of a LEF file."""
    name = None
    pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        word = line.split()
        if not word:
            continue
        if word[0] == "MACRO":
            name = word[1]
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name is None:
            continue
        elif word[0] == "CLASS" and pin is None:
            masters[name]["class"] = word[1]
        elif word[0] == "SIZE":
            masters[name]["size"] = (float(word[1]), float(word[3]))
        elif word[0] == "PIN":
            pin = word[1]
            masters[name]["pins"][pin] = "INOUT"
        elif word[0] == "DIRECTION" and pin is not None:
            masters[name]["pins"][pin] = word[1]
        elif word[0] == "END" and len(word) > 1:
            if word[1] == pin:
                pin = None
            elif word[1] == name:
                name = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins, nets and special-net layers of a DEF file."""
    text = pathlib.Path(path).read_text()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise Failure(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no PINS")
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": "+ SPECIAL" in entry,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no NETS")
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        design["nets"][unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        # wires only: vias and the patches that fill between them are left out
        wire = r"(?:ROUTED|NEW) (M\d) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING|COREWIRE) \( [-\d]+ [-\d]+ \) \( [-\d*]+ [-\d*]+ \)"
        design["special_layers"] = set(re.findall(wire, section.group(1)))
    return design


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rectangle):
    return (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1])


def core_of(design):
    if not design["rows"]:
        raise Failure("the DEF has no rows")
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + 0.27
    return (x0, y0, x1, y1)


def utilization(design, masters, core):
    """The plan's figure: the level's cells, its SRAMs and lane footprints over the core.

    Flops count as their scan twins, which they become after the floorplan.
    """
    total = 0.0
    for name, component in design["components"].items():
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", component["master"])
        master = masters.get(twin)
        if master is None:
            raise Failure(f"{name}: no LEF for {component['master']}")
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        total += master["size"][0] * master["size"][1]
    return total / area(core)


def check(level, folder, stage, report):
    root = pathlib.Path(__file__).resolve().parent.parent
    targets = TARGETS[level]
    settings = tcl_settings(root / "flow" / f"{level}_settings.tcl")
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    masters = {}
    for flavour in ("R", "L", "SL"):
        read_lef(platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef", masters)
    if level == "omx":
        for macro in ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32"):
            read_lef(platform / "lef" / f"{macro}.lef", masters)
        views = os.environ.get("LANE_VIEWS_DIR", folder.parent / "omx_lane/views")
        read_lef(pathlib.Path(views) / "omx_lane_est.lef", masters)

    # utilization by the plan's definition, at the floorplan and now
    floorplan = read_def(folder / "1_floorplan.def")
    design = read_def(folder / f"{stage}.def")
    core = core_of(design)
    target = float(settings["core_utilization"])
    if abs(target - targets["utilization"]) > 1e-9:
        report(f"settings: core_utilization {target} is not the plan's {targets['utilization']}")
    start = utilization(floorplan, masters, core_of(floorplan))
    now = utilization(design, masters, core)
    print(f"{level}: utilization {start:.3f} at the floorplan, {now:.3f} at {stage} (target {target:.2f})")
    if abs(start - target) > FLOORPLAN_TOLERANCE:
        report(f"utilization at the floorplan is {start:.3f}, not {target:.2f} within {FLOORPLAN_TOLERANCE}")
    if now > target + PLACEMENT_GROWTH:
        report(f"utilization at {stage} is {now:.3f}, over {target + PLACEMENT_GROWTH:.2f}")

    # macros: placed and fixed, orientation, keep-outs kept free of cells
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "FIRM"):
            report(f"macro {name} is {component['status']}, not fixed")
    if level == "omx":
        expected = {}
        banks = sorted((name for name, c in macros.items() if c["master"] == "fakeram_256x128"), key=natural)
        for index, name in enumerate(banks):
            expected[name] = "FN" if index % 2 == 0 else "N"
        for name, component in macros.items():
            if component["master"] in ("fakeregfile_128x64", "fakeram7_256x32"):
                expected[name] = "FN"
            if component["master"] == "omx_lane":
                expected[name] = "N"
        if len(banks) != 6 or sum(1 for c in macros.values() if c["master"] == "omx_lane") != 4:
            report(f"the top holds {len(banks)} banks and not four lanes and six banks")
        for name, orient in sorted(expected.items()):
            if macros[name]["orient"] != orient:
                report(f"macro {name} is turned {macros[name]['orient']}, not {orient}")
        for first, second in zip(banks[0::2], banks[1::2]):
            left, right = box(macros[first], masters), box(macros[second], masters)
            if not right[0] > left[2]:
                report(f"banks {first} and {second} do not face each other west to east")
    keep_outs = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
                 for name, b in ((name, box(component, masters)) for name, component in macros.items())]
    for name, component in design["components"].items():
        if name in macros or component["at"] is None or PHYSICAL_ONLY.match(component["master"]):
            continue
        cell = box(component, masters)
        for macro, keep_out in keep_outs:
            if overlap(cell, keep_out):
                report(f"cell {name} lies in the keep-out of {macro}")

    # pins on their edges, in order, inside their group's span
    die = design["die"]
    groups = pin_order(root / "flow" / f"{level}.pins")
    listed = set()
    for edge, group, pins in groups:
        previous = None
        for pin in pins:
            listed.add(pin)
            placed = design["pins"].get(pin)
            if placed is None or placed["at"] is None:
                report(f"pin {pin} is not placed")
                continue
            x, y = placed["at"]
            side = {"south": abs(y - die[1]), "north": abs(y - die[3]),
                    "west": abs(x - die[0]), "east": abs(x - die[2])}[edge]
            if side > 0.5:
                report(f"pin {pin} is not on the {edge} edge")
            if placed["layer"] != settings["pin_layer"]:
                report(f"pin {pin} is on {placed['layer']}, not {settings['pin_layer']}")
            along = x if edge in ("south", "north") else y
            if previous is not None and along <= previous:
                report(f"pin {pin} breaks the order of group {group}")
            previous = along
            if level == "omx" and group in macros:
                lane = box(macros[group], masters)
                if not lane[0] <= x <= lane[2]:
                    report(f"pin {pin} is not under {group}")
    for pin, placed in design["pins"].items():
        if not placed["special"] and pin not in listed:
            report(f"pin {pin} is in no group of the pin order")

    # routing layers of the settings and the grid
    signal = settings["signal_layers"].split("-")
    if signal[-1] != targets["top_layer"]:
        report(f"settings: signal layers {settings['signal_layers']} do not end at {targets['top_layer']}")
    if LAYERS.index(settings["clock_layers"].split("-")[-1]) > LAYERS.index(targets["top_layer"]):
        report(f"settings: clock layers {settings['clock_layers']} pass {targets['top_layer']}")
    if design["special_layers"] - targets["strap_layers"]:
        report(f"supply wires on {sorted(design['special_layers'] - targets['strap_layers'])}")
    if targets["supply_pins"]:
        for pin in ("VDD", "VSS"):
            if design["pins"].get(pin, {}).get("layer") != targets["supply_pins"]:
                report(f"supply pin {pin} is not on {targets['supply_pins']}")
    for pin, placed in design["pins"].items():
        if not placed["special"] and placed["layer"] and LAYERS.index(placed["layer"]) > LAYERS.index(targets["top_layer"]):
            report(f"pin {pin} is on {placed['layer']}, above {targets['top_layer']}")

    if stage not in ("5_scan_stitch", "6_place") and not stage.startswith("7"):
        return
    check_chains(level, design, masters, settings, targets, report)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_chains(level, design, masters, settings, targets, report):
    """Each chain from its scan_in to its scan_out through SI and QN, in one clock domain."""
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin in design["pins"]:
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = masters[design["components"][inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_root(inst):
        net = pins_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = design["components"][source]["master"]
            if master.startswith("ICG"):
                net = pins_of.get((source, "CLK"))
            elif re.match(r"(BUF|HB|CKINV|INV)", master):
                net = pins_of.get((source, "A"))
            else:
                return source
        return None

    def scan_inputs(start):
        """Scan inputs that a net reaches, through the buffers that repair put in."""
        found, waiting, seen = [], [start], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]:
                if inst == "PIN":
                    continue
                master = design["components"][inst]["master"]
                if pin == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", master) and masters[master]["pins"].get(pin) == "INPUT":
                    output = next((p for p, way in masters[master]["pins"].items() if way == "OUTPUT"), None)
                    if (inst, output) in pins_of:
                        waiting.append(pins_of[(inst, output)])
        return found

    def reaches_port(start, port):
        waiting, seen = [start], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]:
                if inst == "PIN" and pin == port:
                    return True
                if inst == "PIN":
                    continue
                master = design["components"][inst]["master"]
                if re.match(r"(BUF|INV|HB)", master) and masters[master]["pins"].get(pin) == "INPUT":
                    output = next((p for p, way in masters[master]["pins"].items() if way == "OUTPUT"), None)
                    if (inst, output) in pins_of:
                        waiting.append(pins_of[(inst, output)])
        return False

    roots = dict(zip(tcl_words(settings["clock_roots"])[0::2], tcl_words(settings["clock_roots"])[1::2]))
    chains = [tcl_words(chain.strip("{}")) for chain in tcl_words(settings["chains"])]
    if len(chains) != targets["chains"]:
        report(f"settings: {len(chains)} chains, not {targets['chains']}")
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    on_chain = set()
    for index, domain, scan_in, scan_out in chains:
        net = pins_of.get(("PIN", scan_in))
        length = 0
        last = None
        while net is not None:
            if reaches_port(net, scan_out) and not scan_inputs(net):
                break
            followers = scan_inputs(net)
            if len(followers) != 1:
                report(f"chain {index}: net {net} feeds {len(followers)} scan inputs")
                break
            flop = followers[0]
            if flop in on_chain:
                report(f"chain {index}: {flop} is on a chain twice")
                break
            on_chain.add(flop)
            length += 1
            last = flop
            if clock_root(flop) != roots.get(domain):
                report(f"chain {index}: {flop} is clocked from {clock_root(flop)}, not the {domain} domain")
            net = pins_of.get((flop, "QN"))
        else:
            report(f"chain {index} does not reach {scan_out}")
        if last and SYNC_FIRST_STAGE.search(last):
            report(f"chain {index} ends on a synchronizer's first stage, {last}")
        print(f"{level}: chain {index} ({domain}) {scan_in} to {scan_out}: {length} flops")
    loose = sorted(scan_flops - on_chain)
    if loose:
        report(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    plain = sorted(name for name, c in design["components"].items() if c["master"].startswith("DFFHQN"))
    if plain:
        report(f"{len(plain)} flops have no scan twin, such as {', '.join(plain[:3])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--stage", default="6_place")
    arguments = parser.parse_args()
    findings = []
    try:
        check(arguments.level, arguments.folder, arguments.stage, findings.append)
    except OSError as error:
        findings.append(f"cannot check: {error}")
    except (Failure, KeyError, ValueError) as error:
        findings.append(f"cannot check: {error!r}")
    for finding in findings:
        print(f"FLOORPLAN FAIL: {finding}")
    if findings:
        sys.exit(1)
    print(f"{arguments.level}: floorplan and scan targets met")


if __name__ == "__main__":
    main()
