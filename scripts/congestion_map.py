# Picture of the global route's use of the signal tracks, gcell by gcell:
# for each gcell the busier of its horizontal and vertical layers, as the
# share of their tracks that the routing guides take. Blocks are outlined
# in grey (those that the LEF files given define) and the gcells of the congestion report are marked white.

import argparse
import re
import struct
import zlib

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}


def read_def(path):
    """Die box, track pitch per layer and direction, and block boxes."""
    text = open(path).read()
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pitches = {}
    for axis, step, layer in re.findall(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\w+)", text):
        pitches[(layer, axis)] = int(step)
    blocks = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        blocks.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    return die, pitches, blocks


def read_guides(path):
    """Guide boxes as (x0, y0, x1, y1, layer), each net's box once."""
    boxes = []
    for line in open(path):
        parts = line.split()
        if len(parts) == 5 and parts[4].startswith("M"):
            boxes.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
    if not boxes:
        raise SystemExit(f"no routing guide in {path}")
    return boxes


def read_overflow(path):
    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def colour(share):
    """Green at 0, yellow at 0.5, red at 0.9, magenta above 1."""
    if share > 1.0:
        return (255, 0, 255)
    share = max(0.0, min(share / 0.9, 1.0))
    if share < 0.55:
        return (int(255 * share / 0.55), 200, 0)
    return (255, int(200 * (1 - share) / 0.45), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("congestion_report")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the blocks to outline")
    args = parser.parse_args()

    die, pitches, placed = read_def(args.def_file)
    guides = read_guides(args.guides)
    gcell = min(box[3] - box[1] for box in guides if box[4] in HORIZONTAL)
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1

    # tracks of one gcell per direction, and the guides' use of them
    capacity = {"H": 0.0, "V": 0.0}
    for layer in HORIZONTAL | VERTICAL:
        axis = "Y" if layer in HORIZONTAL else "X"
        if (layer, axis) not in pitches:
            raise SystemExit(f"no {axis} tracks of {layer} in {args.def_file}")
        capacity["H" if layer in HORIZONTAL else "V"] += gcell / pitches[(layer, axis)]
    use = {"H": [[0] * columns for _ in range(rows)], "V": [[0] * columns for _ in range(rows)]}
    for x0, y0, x1, y1, layer in guides:
        if layer not in HORIZONTAL and layer not in VERTICAL:
            continue
        direction = "H" if layer in HORIZONTAL else "V"
        for row in range((y0 - die[1]) // gcell, min((y1 - die[1] - 1) // gcell + 1, rows)):
            for column in range((x0 - die[0]) // gcell, min((x1 - die[0] - 1) // gcell + 1, columns)):
                use[direction][row][column] += 1

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[(0, 0, 0)] * args.width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            share = max(use["H"][row][column] / capacity["H"], use["V"][row][column] / capacity["V"])
            pixel = colour(share)
            for y in range(int(row * gcell * scale), min(int((row + 1) * gcell * scale) + 1, height)):
                line = pixels[height - 1 - y]
                for x in range(int(column * gcell * scale), min(int((column + 1) * gcell * scale) + 1, args.width)):
                    line[x] = pixel

    def outline(x0, y0, x1, y1, pixel):
        left, right = int(x0 * scale), min(int(x1 * scale), args.width - 1)
        low, high = int(y0 * scale), min(int(y1 * scale), height - 1)
        for x in range(left, right + 1):
            pixels[height - 1 - low][x] = pixel
            pixels[height - 1 - high][x] = pixel
        for y in range(low, high + 1):
            pixels[height - 1 - y][left] = pixel
            pixels[height - 1 - y][right] = pixel

    units = 1000
    sizes = {}
    for lef in args.lef:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(size_x) * units, float(size_y) * units)
    for name, master, x, y in placed:
        if master in sizes:
            block_width, block_height = sizes[master]
            outline(x - die[0], y - die[1], x - die[0] + block_width, y - die[1] + block_height, (160, 160, 160))
    for x0, y0, x1, y1 in read_overflow(args.congestion_report):
        outline(x0 * units, y0 * units, x1 * units, y1 * units, (255, 255, 255))
    write_png(args.output, args.width, height, pixels)
    print(f"{args.output}: {columns} x {rows} gcells of {gcell / units:.3f} um, "
          f"{len(read_overflow(args.congestion_report))} gcells over capacity")


if __name__ == "__main__":
    main()
