import argparse
import re
import struct
import zlib

import numpy as np

# Cells of the release drawn grey, the ECO's added cells red and the places of
# its removed cells blue, from the DEFs and the cells' sizes in the LEFs.
GREY = (70, 70, 70)
RED = (255, 40, 40)
BLUE = (60, 140, 255)
WHITE = (230, 230, 230)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_cells(path):
    cells = {}
    units = 1000.0
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    die = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[-2] / units, numbers[-1] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells, die


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release-1.0 DEF")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    start, die = def_cells(args.start)
    final, _ = def_cells(args.final)
    added = [name for name in final if name not in start and not final[name][0].startswith("FILLER")]
    removed = [name for name in start if name not in final and not start[name][0].startswith("FILLER")]
    if not added and not removed:
        raise SystemExit("eco picture: the two layouts hold the same cells")

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)

    def draw(cell, colour, grow=0):
        master, x, y, orient = cell
        if master not in sizes:
            raise SystemExit(f"eco picture: no size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = int((x - die[0]) * args.scale) - grow
        right = int((x + cell_width - die[0]) * args.scale) + grow
        bottom = int((y - die[1]) * args.scale) - grow
        top = int((y + cell_height - die[1]) * args.scale) + grow
        image[max(height - top, 0):max(height - bottom, 1), max(left, 0):max(right, 1)] = colour

    for name, cell in final.items():
        if not cell[0].startswith("FILLER") and name not in added:
            draw(cell, WHITE if cell[0].startswith(("fake", "TAP")) else GREY)
    for name in removed:
        draw(start[name], BLUE, 2)
    for name in added:
        draw(final[name], RED, 2)
    write_png(args.png, image)
    print(f"eco picture: {len(added)} added and {len(removed)} removed cells drawn on {width} x {height} pixels")


if __name__ == "__main__":
    main()
