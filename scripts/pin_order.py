#!/usr/bin/env python3
"""Write the placed pins of a level by edge and hold them to its pin order.

usage: pin_order.py DEF PINS TABLE
"""
import argparse
import pathlib
import re
import sys

from check_floorplan import pin_order

# a pin's centre may lie this far inside the die and still be on the edge
EDGE_REACH = 0.5
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Die and {pin: (layer, x, y)} of the signal pins of a DEF, in um."""
    scale = 1000
    die = None
    pins = {}
    entry = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / scale for value in numbers[:4])
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                name = re.search(r"^\s*-\s+(\S+)", text)
                if not name or re.search(r"\+ (SPECIAL|USE (POWER|GROUND))\b", text):
                    continue
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if not layer or not place:
                    pins[name.group(1).replace("\\", "")] = None
                    continue
                x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                dx, dy = ORIENTATIONS[place.group(3)]((x0 + x1) / 2, (y0 + y1) / 2)
                pins[name.group(1).replace("\\", "")] = (
                    layer.group(1), (int(place.group(1)) + dx) / scale, (int(place.group(2)) + dy) / scale)
    if die is None or not inside:
        raise ValueError(f"{path}: no DIEAREA or no PINS section")
    return die, pins


def edge_of(die, x, y):
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_REACH else "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", type=pathlib.Path, help="DEF of the final layout")
    parser.add_argument("order", type=pathlib.Path, help="pin order file")
    parser.add_argument("table", type=pathlib.Path)
    arguments = parser.parse_args()

    findings = []
    try:
        die, pins = read_pins(arguments.layout)
        groups = pin_order(arguments.order)
    except (OSError, ValueError, KeyError) as error:
        print(f"PIN ORDER FAIL: cannot read: {error}")
        sys.exit(1)

    # where each listed pin should be, and where it is
    wanted = {}
    group_of = {}
    for edge, group, names in groups:
        for name in names:
            if name in group_of:
                findings.append(f"{name} is listed twice in {arguments.order}")
            group_of[name] = group
            wanted.setdefault(edge, []).append(name)
    placed = {}
    for name, shape in pins.items():
        if name not in group_of:
            findings.append(f"{name} is placed but in no group of {arguments.order}")
        elif shape is None:
            findings.append(f"{name} has no placed shape")
        else:
            placed[name] = (edge_of(die, shape[1], shape[2]), *shape)

    # each edge west to east, or south to north on the side edges
    rows = []
    edges = list(wanted) + sorted({shape[0] for shape in placed.values()} - set(wanted))
    for edge in edges:
        names = wanted.get(edge, [])
        along = 2 if edge in ("south", "north", "inside") else 3
        on_edge = sorted((name for name, shape in placed.items() if shape[0] == edge),
                         key=lambda name: placed[name][along])
        for name in names:
            if name not in pins:
                findings.append(f"{name} is not placed")
            elif name in placed and placed[name][0] != edge:
                findings.append(f"{name} is on the {placed[name][0]} edge, not the {edge} edge")
        seen = [name for name in on_edge if name in names]
        listed = [name for name in names if name in seen]
        for index, (name, wanted_name) in enumerate(zip(seen, listed)):
            if name != wanted_name:
                findings.append(f"{edge} edge, place {index + 1}: {name} stands where the order wants {wanted_name}")
        for first, second in zip(on_edge, on_edge[1:]):
            if placed[first][along] == placed[second][along]:
                findings.append(f"{first} and {second} share one place on the {edge} edge")
        for index, name in enumerate(on_edge):
            _, layer, x, y = placed[name]
            rows.append(f"{edge:<6} {index + 1:>5} {name:<16} {group_of[name]:<8} {layer:<5} {x:>10.3f} {y:>9.3f}")

    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w") as handle:
        source = f"{arguments.layout.parent.name}/{arguments.layout.name}"
        handle.write(f"# generated by scripts/pin_order.py from {source} and {arguments.order}\n")
        handle.write("# edges west to east, centres in um\n")
        handle.write(f"{'# edge':<6} {'place':>5} {'pin':<16} {'group':<8} {'layer':<5} {'x':>10} {'y':>9}\n")
        handle.write("\n".join(rows) + "\n")
    for finding in findings:
        print(f"PIN ORDER FAIL: {finding}")
    if findings:
        sys.exit(1)
    print(f"{arguments.table}: {len(rows)} pins in the order of {arguments.order}")


if __name__ == "__main__":
    main()
