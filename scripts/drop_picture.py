#!/usr/bin/env python3
"""Static drop map of one supply from sign-off's ir/NET.voltage.csv: drop_picture.py CSV SUPPLY_V PNG TITLE"""
import csv
import os
import subprocess
import sys
import tempfile

import numpy

from placement_picture import write_png

SCALE = 4.0  # pixels per um
# Drop in percent of the supply at which each colour starts
LEVELS = [(0.0, (40, 90, 200)), (0.1, (60, 170, 120)), (0.25, (230, 200, 40)), (0.5, (240, 120, 30)),
          (1.0, (200, 20, 20))]


def main():
    voltages, supply, png, title = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    points = []
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = abs(supply - voltage) if supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / 0.7))
    if not points:
        sys.exit("drop_picture: no terminal in " + voltages)
    width = int(max(x for x, _, _ in points) * SCALE) + 2
    height = int(max(y for _, y, _ in points) * SCALE) + 2
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for x, y, drop in sorted(points, key=lambda point: point[2]):
        colour = [colour for level, colour in LEVELS if drop >= level][-1]
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        # Terminals over the slice's share drawn larger, so a single rail shows
        size = 4 if drop >= 0.5 else 1
        image[max(row - size, 0):row + 1, column:column + 2] = colour
    folder = tempfile.mkdtemp()
    plain = os.path.join(folder, "plain.png")
    write_png(plain, image)

    worst = max(drop for _, _, drop in points)
    legend = ["-size", "240x%d" % height, "xc:white", "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
              "-annotate", "+8+18", title, "-annotate", "+8+40", "worst %.2f%% of 0.7 V" % worst]
    y = 66
    for index, (level, colour) in enumerate(LEVELS):
        upper = LEVELS[index + 1][0] if index + 1 < len(LEVELS) else None
        name = "%.2f%% and more" % level if upper is None else "%.2f to %.2f%%" % (level, upper)
        legend += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle 8,{y - 11} 26,{y + 3}", "-fill", "black",
                   "-annotate", f"+34+{y}", name]
        y += 22
    key = os.path.join(folder, "legend.png")
    subprocess.run(["convert", *legend, key], check=True)
    subprocess.run(["convert", plain, key, "-background", "white", "-gravity", "north", "+append", "-resize", "60%", png],
                   check=True)
    print(png)


if __name__ == "__main__":
    main()
