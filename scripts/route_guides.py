#!/usr/bin/env python3
"""Route guides of the top by layer, cut and net group:
route_guides.py ODB [--png FILE TITLE] [X ...]

Reads the global router's guides from a database written after global
routing (5_1_grt.odb, or 5_1_grt-failed.odb when the route ended with
overflow), and prints:

* for M6 and M7, the routing cells with the most guides (nine or more on M6,
  eight or more on M7) and the share of those guides that belong to clock
  nets above the leaves (clock nets whose name does not contain "leaf");
* for each X given (um, default 20 40 60 80 100 120), the nets whose M2, M4
  or M6 guides cross that vertical cut within the spine of the top (the rows
  between the two slice rows), counted by group: the clock, each top module
  instance, and the top's own nets by name with bit indices dropped.

A guide count is not the router's usage: a net can have more than one guide
in a routing cell, and the capacity of a cell is not read. The counts show
where demand gathers and whose it is; the router's own overflow is in its
log. The script stops when the database holds no guides or the spine cannot
be found.

With --png it also draws the M6 guides per routing cell over the floorplan
(slices in grey; 7, 8 and 9 or more guides in three colours), since the
router's congestion report lists only the two-dimensional overflow and not
what the layer assignment adds.
"""
import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy

DUMP_TCL = """
read_db $::env(GUIDE_ODB)
set block [ord::get_db_block]
set out [open $::env(GUIDE_OUT) w]
set gcell [$block getGCellGrid]
puts $out "GRID [llength [$gcell getGridX]] [llength [$gcell getGridY]] [lindex [$gcell getGridX] 1]"
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "grd_slice"} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    lappend north [[$inst getBBox] yMin]
  } else {
    lappend south [[$inst getBBox] yMax]
  }
}
if {[llength $north] && [llength $south]} {
  puts $out "SPINE [tcl::mathfunc::max {*}$south] [tcl::mathfunc::min {*}$north]"
}
set die [$block getDieArea]
puts $out "DIE [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "BLOCK [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK" ? 1 : 0}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "G [$net getName] $clock [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
"""


def group(name, clock):
    if clock:
        return "clock"
    name = name.replace("\\", "")
    match = re.match(r"(gen_\w+\[\d\]\.u_\w+|u_\w+)/", name)
    if match:
        return match.group(1)
    return "top: " + re.sub(r"\[\d+\]", "[]", re.sub(r"^net\d+$", "repair nets", name))


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    picture = None
    if "--png" in args:
        at = args.index("--png")
        picture = args[at + 1:at + 3]
        del args[at:at + 3]
    cuts = [float(x) for x in args[1:]] or [20.0, 40.0, 60.0, 80.0, 100.0, 120.0]
    sys.argv[1:2] = [args[0]]
    with tempfile.TemporaryDirectory() as tmp:
        script = os.path.join(tmp, "dump.tcl")
        dump = os.path.join(tmp, "guides.txt")
        with open(script, "w") as f:
            f.write(DUMP_TCL)
        env = dict(os.environ, GUIDE_ODB=os.path.abspath(sys.argv[1]), GUIDE_OUT=dump)
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(dump):
            sys.exit("route_guides: reading the guides failed:\n" + run.stdout[-2000:] + run.stderr[-2000:])
        lines = open(dump).read().splitlines()
    header = [line.split() for line in lines if not line.startswith("G ")]
    grid = next((h for h in header if h[0] == "GRID"), None)
    spine = next((h for h in header if h[0] == "SPINE"), None)
    guides = [line.split()[1:] for line in lines if line.startswith("G ")]
    if grid is None or spine is None:
        sys.exit("route_guides: no routing grid or no spine in the database")
    if not guides:
        sys.exit("route_guides: the database holds no route guides")
    nx, ny, step = int(grid[1]), int(grid[2]), int(grid[3])
    spine_low, spine_high = int(spine[1]), int(spine[2])

    usage = {layer: numpy.zeros((nx, ny), numpy.int32) for layer in ("M6", "M7")}
    trunk = {layer: numpy.zeros((nx, ny), numpy.int32) for layer in ("M6", "M7")}
    boxes = []
    for name, clock, layer, x0, y0, x1, y1 in guides:
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        clock = clock == "1"
        boxes.append((name, clock, layer, x0, y0, x1, y1))
        if layer in usage:
            cells = (slice(x0 // step, (x1 - 1) // step + 1), slice(y0 // step, (y1 - 1) // step + 1))
            usage[layer][cells] += 1
            if clock and "leaf" not in name:
                trunk[layer][cells] += 1
    print("guides: %d on %d nets" % (len(boxes), len({b[0] for b in boxes})))
    for layer, limit in (("M6", 9), ("M7", 8)):
        full = usage[layer] >= limit
        share = trunk[layer][full].sum() / max(1, usage[layer][full].sum())
        print("%s: %d routing cells with %d or more guides, %.0f%% of their guides on clock nets above the leaves"
              % (layer, full.sum(), limit, 100 * share))
    for cut in cuts:
        x = round(cut * 1000)
        nets = collections.defaultdict(set)
        for name, clock, layer, x0, y0, x1, y1 in boxes:
            if layer in ("M2", "M4", "M6") and x0 < x < x1 and y1 > spine_low and y0 < spine_high:
                nets[group(name, clock)].add(name)
        total = sum(len(v) for v in nets.values())
        parts = sorted(((len(v), k) for k, v in nets.items()), reverse=True)[:10]
        print("cut x = %.0f um: %d nets in the spine; %s" % (cut, total, ", ".join("%s %d" % (k, n) for n, k in parts)))
    if picture:
        draw(picture[0], picture[1], header, usage["M6"], step)


def draw(png, title, header, m6, step):
    from placement_picture import write_png
    scale = 1.5
    die = next(h for h in header if h[0] == "DIE")
    width, height = int(int(die[1]) / 1000 * scale) + 1, int(int(die[2]) / 1000 * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for h in header:
        if h[0] == "BLOCK":
            x1, y1, x2, y2 = (int(round(int(v) / 1000 * scale)) for v in h[1:])
            image[height - y2:height - y1, x1:x2] = (215, 215, 215)
    levels = [(7, (255, 190, 60)), (8, (240, 110, 30)), (9, (200, 20, 20))]
    counts = {}
    for limit, colour in levels:
        cells = numpy.argwhere(m6 >= limit)
        counts[limit] = len(cells)
        for gx, gy in cells:
            x = int(gx * step / 1000 * scale)
            y = int(gy * step / 1000 * scale)
            if 0 <= x < width and 0 < height - y <= height:
                image[height - y - 1, x] = colour
    folder = tempfile.mkdtemp()
    plain = os.path.join(folder, "plain.png")
    write_png(plain, image)
    legend = ["-size", "260x%d" % height, "xc:white", "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
              "-annotate", "+8+18", title, "-annotate", "+8+40", "M6 guides per routing cell"]
    y = 66
    for name, colour in [("slice", (215, 215, 215))] + [("%d%s guides (%d cells)" % (limit, " or more" if limit == 9 else "",
                                                        counts[limit]), colour) for limit, colour in levels]:
        legend += ["-fill", "rgb(%d,%d,%d)" % colour, "-draw", f"rectangle 8,{y - 11} 26,{y + 3}", "-fill", "black",
                   "-annotate", f"+34+{y}", name]
        y += 22
    key = os.path.join(folder, "legend.png")
    subprocess.run(["convert", *legend, key], check=True)
    subprocess.run(["convert", plain, key, "-background", "white", "-gravity", "north", "+append", png], check=True)
    print(png)


if __name__ == "__main__":
    main()
