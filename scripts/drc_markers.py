#!/usr/bin/env python3
"""Detailed router violations of the top by place:
drc_markers.py REPORT ODB [--png FILE TITLE]

Reads a violation report of the detailed router (5_route_drc.rpt, or one of
its per-iteration copies) and the database it was routed from, and prints
the markers by type and layer, by region (spine, over a slice, channels and
margins) and the 20 x 20 um cells with the most markers. With --png it draws
the markers per 5 x 5 um cell over the floorplan (slices in grey). A report
without markers, or a line of it that cannot be read, stops the script.
"""
import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy

DUMP_TCL = """
read_db $::env(MARKER_ODB)
set block [ord::get_db_block]
set out [open $::env(MARKER_OUT) w]
set die [$block getDieArea]
puts $out "DIE [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grd_slice"} {
    set box [$inst getBBox]
    puts $out "SLICE [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
  }
}
close $out
"""

BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def read_report(path):
    markers = []
    kind = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif "bbox" in line:
            match = BOX.search(line)
            if match is None or kind is None:
                sys.exit("drc_markers: line %d of %s cannot be read: %s" % (number, path, line.strip()))
            x0, y0, x1, y1 = (float(match.group(k)) for k in range(1, 5))
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
    if not markers:
        sys.exit("drc_markers: no markers in " + path)
    return markers


def read_floorplan(odb):
    with tempfile.TemporaryDirectory() as tmp:
        script = os.path.join(tmp, "dump.tcl")
        dump = os.path.join(tmp, "floorplan.txt")
        with open(script, "w") as f:
            f.write(DUMP_TCL)
        env = dict(os.environ, MARKER_ODB=os.path.abspath(odb), MARKER_OUT=dump)
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(dump):
            sys.exit("drc_markers: reading the database failed:\n" + run.stdout[-2000:] + run.stderr[-2000:])
        rows = [line.split() for line in open(dump)]
    die = next(r for r in rows if r[0] == "DIE")
    unit = float(die[3])
    slices = [tuple(int(v) / unit for v in r[1:5]) + (r[5],) for r in rows if r[0] == "SLICE"]
    if not slices:
        sys.exit("drc_markers: no slice in the database")
    north = min(s[1] for s in slices if s[4] == "R0")
    south = max(s[3] for s in slices if s[4] != "R0")
    return (int(die[1]) / unit, int(die[2]) / unit), slices, (south, north)


def region(x, y, slices, spine):
    if spine[0] < y < spine[1]:
        return "spine"
    for x0, y0, x1, y1, _ in slices:
        if x0 < x < x1 and y0 < y < y1:
            return "over a slice"
    return "channel or margin"


def main():
    args = sys.argv[1:]
    picture = None
    if "--png" in args:
        at = args.index("--png")
        picture = args[at + 1:at + 3]
        del args[at:at + 3]
    if len(args) != 2:
        sys.exit(__doc__)
    markers = read_report(args[0])
    die, slices, spine = read_floorplan(args[1])

    print("markers: %d" % len(markers))
    kinds = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    for (kind, layer), count in kinds.most_common(12):
        print("%8d  %-28s %s" % (count, kind, layer))
    regions = collections.Counter(region(x, y, slices, spine) for _, _, x, y in markers)
    print("by region: " + ", ".join("%s %d" % (name, count) for name, count in regions.most_common()))
    cells = collections.Counter((int(x // 20) * 20, int(y // 20) * 20) for _, _, x, y in markers)
    print("20 x 20 um cells with the most markers (x, y of the lower left corner):")
    for (x, y), count in cells.most_common(20):
        print("%8d  x %3d to %3d um, y %3d to %3d um" % (count, x, x + 20, y, y + 20))
    if picture:
        draw(picture[0], picture[1], die, slices, markers)


def draw(png, title, die, slices, markers):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from placement_picture import write_png
    scale = 1.5
    width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for x0, y0, x1, y1, _ in slices:
        image[height - int(y1 * scale):height - int(y0 * scale), int(x0 * scale):int(x1 * scale)] = (215, 215, 215)
    step = 5.0
    counts = collections.Counter((int(x // step), int(y // step)) for _, _, x, y in markers)
    levels = [(1, (255, 190, 60)), (20, (240, 110, 30)), (100, (200, 20, 20))]
    cells_at = {}
    for low, colour in levels:
        cells_at[low] = 0
        for (gx, gy), count in counts.items():
            if count >= low:
                cells_at[low] += 1
                x0, x1 = int(gx * step * scale), int((gx + 1) * step * scale)
                y0, y1 = int(gy * step * scale), int((gy + 1) * step * scale)
                image[max(0, height - y1):max(0, height - y0), max(0, x0):min(width, x1)] = colour
    folder = tempfile.mkdtemp()
    plain = os.path.join(folder, "plain.png")
    write_png(plain, image)
    legend = ["-size", "260x%d" % height, "xc:white", "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
              "-annotate", "+8+18", title, "-annotate", "+8+40", "%d markers per 5 um cell" % len(markers)]
    y = 66
    names = [("slice", (215, 215, 215)), ("1 to 19 (%d cells)" % cells_at[1], levels[0][1]),
             ("20 to 99 (%d cells)" % cells_at[20], levels[1][1]), ("100 or more (%d cells)" % cells_at[100], levels[2][1])]
    for name, colour in names:
        legend += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle 8,{y - 11} 26,{y + 3}", "-fill", "black",
                   "-annotate", f"+34+{y}", name]
        y += 22
    key = os.path.join(folder, "legend.png")
    subprocess.run(["convert", *legend, key], check=True)
    subprocess.run(["convert", plain, key, "-background", "white", "-gravity", "north", "+append", png], check=True)
    print(png)


if __name__ == "__main__":
    main()
