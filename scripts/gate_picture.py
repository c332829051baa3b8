#!/usr/bin/env python3
# ============================================================================
# gate_picture.py
# Layout of the bank with its clock gates marked
# ============================================================================

"""Draws the bank from its final DEF: SRAMs in blue, other cells in grey by
density, the flops behind a register gate in green, the register gates as
orange marks and the SRAM gates as red marks, each a few pixels wide."""

import argparse
import re

from eco_picture import PHYSICAL, components, macro_sizes, write_png

GATED = re.compile(r"^u_replacement\.(plru|lru)_q|^u_update_queue\.entry_q|"
                   r"^u_rmw\.(l1_word|l1_slots|l2_slots|l1_way|l2_way|l1_hit|l2_hit)_q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("output")
    args = parser.parse_args()

    cells, die, units = components(args.def_file)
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

    gated = []
    register_gates = []
    sram_gates = []
    for name, (master, x, y) in cells.items():
        size = sizes.get(master, (0.0, 0.0))
        left = int((x - die[0]) * scale)
        bottom = int((y - die[1]) * scale)
        right = int((x + size[0] * units - die[0]) * scale)
        top = int((y + size[1] * units - die[1]) * scale)
        if master.startswith("fakeram"):
            fill(left, bottom, right, top, (190, 215, 240))
            continue
        if PHYSICAL.match(master):
            continue
        plain = name.replace("\\", "")
        if master.startswith("ICGx8DC"):
            sram_gates.append((left, bottom))
        elif master.startswith("ICG"):
            register_gates.append((left, bottom))
        elif GATED.match(plain):
            gated.append((left, bottom))
        else:
            area = size[0] * size[1] * units * units * scale * scale
            index = min(height - 1, bottom) * width + min(width - 1, left)
            density[index] += area

    for index, value in enumerate(density):
        if value > 0:
            shade = int(235 - min(1.0, value) * 135)
            row, column = divmod(index, width)
            fill(column, row, column, row, (shade, shade, shade))
    for left, bottom in gated:
        fill(left, bottom, left, bottom, (60, 170, 60))
    for left, bottom in register_gates:
        fill(left - 2, bottom - 2, left + 2, bottom + 2, (240, 140, 20))
    for left, bottom in sram_gates:
        fill(left - 2, bottom - 2, left + 2, bottom + 2, (220, 30, 30))

    write_png(args.output, width, height, pixels)
    print(f"gate_picture: {args.output}, {len(sram_gates)} SRAM gates, {len(register_gates)} register gates, "
          f"{len(gated)} gated flops")


if __name__ == "__main__":
    main()
