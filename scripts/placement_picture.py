#!/usr/bin/env python3
"""Placement picture of the slice, one colour per unit: placement_picture.py ODB PNG TITLE"""
import os
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

UNITS = [
    ("u_tiler", "tiler", (230, 25, 75)),
    ("u_sorter", "sorter", (60, 180, 75)),
    ("u_input", "slice input FIFO", (255, 200, 25)),
    ("u_kernel", "kernel tables", (67, 99, 216)),
    ("taps", "tap pipeline", (245, 130, 49)),
    ("flush", "flush", (145, 30, 180)),
    ("gridder", "gridder control", (70, 200, 200)),
    ("rmw0", "RMW bank 0", (240, 50, 230)),
    ("rmw1", "RMW bank 1", (150, 200, 20)),
    ("rmw2", "RMW bank 2", (250, 150, 150)),
    ("rmw3", "RMW bank 3", (0, 128, 128)),
    ("u_regs", "slice registers", (154, 99, 36)),
    ("TAP", "taps, endcaps", (205, 205, 205)),
    ("SRAM", "SRAM (fakeram_256x64)", (120, 120, 120)),
    ("PIN", "pins (south edge)", (255, 0, 0)),
]
COLOURS = {key: colour for key, _, colour in UNITS}
SCALE = 6.0  # pixels per um


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    odb, png, title = sys.argv[1:4]
    folder = tempfile.mkdtemp()
    boxes = os.path.join(folder, "boxes.csv")
    here = os.path.dirname(os.path.abspath(__file__))
    subprocess.run(["openroad", "-no_init", "-exit", os.path.join(here, "placement_boxes.tcl")],
                   env=dict(os.environ, DUMP_ODB=odb, DUMP_CSV=boxes), check=True, capture_output=True)
    rows = [line.strip().split(",") for line in open(boxes)]
    die = [int(value) for value in rows[0][1:]]
    width = int(die[2] / 1000 * SCALE) + 1
    height = int(die[3] / 1000 * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixel(value):
        return int(round(int(value) / 1000 * SCALE))

    for unit, x1, y1, x2, y2 in rows[1:]:
        left, bottom = pixel(x1), pixel(y1)
        right, top = max(pixel(x2), left + 1), max(pixel(y2), bottom + 1)
        if unit == "PIN":
            image[height - 4:height, max(left - 1, 0):left + 1] = COLOURS["PIN"]
            continue
        image[height - top:height - bottom, left:right] = COLOURS.get(unit, (60, 60, 60))
        if unit == "SRAM":
            image[height - top:height - bottom, left:left + 2] = 0
            image[height - top:height - bottom, right - 2:right] = 0
            image[height - top:height - top + 2, left:right] = 0
            image[height - bottom - 2:height - bottom, left:right] = 0
    image[0, :] = 0
    image[-1, :] = 0
    image[:, 0] = 0
    image[:, -1] = 0
    plain = os.path.join(folder, "plain.png")
    write_png(plain, image)

    # Legend beside the picture
    legend = ["-size", "300x440", "xc:white", "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black", "-annotate", "+8+18", title]
    y = 44
    for _, name, colour in UNITS:
        legend += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle 8,{y - 11} 26,{y + 3}", "-fill", "black", "-annotate", f"+34+{y}", name]
        y += 22
    key = os.path.join(folder, "legend.png")
    subprocess.run(["convert", *legend, key], check=True)
    subprocess.run(["convert", plain, key, "-background", "white", "-gravity", "north", "+append", "-resize", "50%", png], check=True)
    print(png)


if __name__ == "__main__":
    main()
