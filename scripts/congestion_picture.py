#!/usr/bin/env python3
"""Global-route overflow over the top's floorplan: congestion_picture.py ODB REPORT PNG TITLE"""
import os
import re
import subprocess
import sys
import tempfile

import numpy

from placement_picture import write_png

SCALE = 1.5  # pixels per um
SLICE = (215, 215, 215)
EDGE = (90, 90, 90)
LEVELS = [(1, (255, 190, 60)), (2, (240, 110, 30)), (3, (200, 20, 20))]

BOXES_TCL = """
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_CSV) w]
set die [$block getDieArea]
puts $out "DIE,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "BLOCK,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
}
close $out
"""

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    odb, report, png, title = sys.argv[1:5]
    folder = tempfile.mkdtemp()
    script = os.path.join(folder, "boxes.tcl")
    boxes = os.path.join(folder, "boxes.csv")
    with open(script, "w") as stream:
        stream.write(BOXES_TCL)
    subprocess.run(["openroad", "-no_init", "-exit", script], env=dict(os.environ, DUMP_ODB=odb, DUMP_CSV=boxes),
                   check=True, capture_output=True)
    rows = [line.strip().split(",") for line in open(boxes)]
    units = 1000.0
    die = [int(value) / units for value in rows[0][1:]]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixel(value):
        return int(round(value * SCALE))

    for kind, x1, y1, x2, y2 in rows[1:]:
        left, bottom, right, top = (pixel(int(value) / units) for value in (x1, y1, x2, y2))
        image[height - top:height - bottom, left:right] = SLICE
        image[height - top:height - bottom, left] = EDGE
        image[height - top:height - bottom, right - 1] = EDGE
        image[height - top, left:right] = EDGE
        image[height - bottom - 1, left:right] = EDGE

    # Overflow of both directions, summed per routing cell
    text = open(report).read()
    entries = ENTRY.findall(text)
    if "violation type" in text and not entries:
        sys.exit("congestion_picture: no entry of the report could be read")
    overflow = {}
    for _, _, _, over, x1, y1, x2, y2 in entries:
        key = (float(x1), float(y1), float(x2), float(y2))
        overflow[key] = overflow.get(key, 0) + int(over)
    for (x1, y1, x2, y2), over in overflow.items():
        colour = [colour for level, colour in LEVELS if over >= level][-1]
        left, bottom = pixel(x1), pixel(y1)
        right, top = max(pixel(x2), left + 1), max(pixel(y2), bottom + 1)
        image[height - top:height - bottom, left:right] = colour
    image[0, :] = 0
    image[-1, :] = 0
    image[:, 0] = 0
    image[:, -1] = 0
    plain = os.path.join(folder, "plain.png")
    write_png(plain, image)

    total = sum(overflow.values())
    legend = ["-size", "260x%d" % height, "xc:white", "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
              "-annotate", "+8+18", title, "-annotate", "+8+40", "%d cells, overflow %d" % (len(overflow), total)]
    y = 66
    for name, colour in [("slice", SLICE)] + [("overflow %d%s" % (level, "+" if level == 3 else ""), colour)
                                              for level, colour in LEVELS]:
        legend += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle 8,{y - 11} 26,{y + 3}", "-fill", "black",
                   "-annotate", f"+34+{y}", name]
        y += 22
    key = os.path.join(folder, "legend.png")
    subprocess.run(["convert", *legend, key], check=True)
    subprocess.run(["convert", plain, key, "-background", "white", "-gravity", "north", "+append", png], check=True)
    print(png)


if __name__ == "__main__":
    main()
