#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Layout of the ECO'd top with the added cells marked
# ============================================================================

"""Draws the die from the ECO's DEF: bank partitions in blue, standard cells
in grey by density, and every cell that the start DEF lacks (fill and
decaps aside) as a red mark a few pixels wide, so that a sub-micron cell
shows at this scale."""

import argparse
import re
import struct
import zlib

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    units = 1000
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return cells, die, units


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("output")
    args = parser.parse_args()

    start, _, _ = components(args.start)
    cells, die, units = components(args.eco)
    sizes = macro_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255, 255, 255] * width * height)
    density = [0.0] * (width * height)

    def fill(x_low, y_low, x_high, y_high, colour):
        for row in range(max(0, y_low), min(height, y_high + 1)):
            flipped = height - 1 - row
            for column in range(max(0, x_low), min(width, x_high + 1)):
                index = (flipped * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    added = []
    for name, (master, x, y) in cells.items():
        size = sizes.get(master, (0.0, 0.0))
        left = int((x - die[0]) * scale)
        bottom = int((y - die[1]) * scale)
        right = int((x + size[0] * units - die[0]) * scale)
        top = int((y + size[1] * units - die[1]) * scale)
        if master == "btb_bank":
            fill(left, bottom, right, top, (190, 215, 240))
            continue
        if PHYSICAL.match(master):
            continue
        area = size[0] * size[1] * units * units * scale * scale
        index = min(height - 1, bottom) * width + min(width - 1, left)
        density[index] += area
        if name not in start:
            added.append((left, bottom))

    for index, value in enumerate(density):
        if value > 0:
            shade = int(235 - min(1.0, value) * 135)
            row, column = divmod(index, width)
            fill(column, row, column, row, (shade, shade, shade))
    for left, bottom in added:
        fill(left - 2, bottom - 2, left + 2, bottom + 2, (220, 30, 30))

    write_png(args.output, width, height, pixels)
    print(f"eco_picture: {args.output}, {len(added)} added cells marked")


if __name__ == "__main__":
    main()
