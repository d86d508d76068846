top-grt-9: clock trees and the spine of column 0
================================================

top-grt-8d, the flow's global route after placement that keeps to the wire plan, stopped after its 30 iterations with
261 of overflow (M6 149, M7 111), although the router's own report after 30 iterations listed only 47: most of the
overflow came from the layer assignment that follows the two-dimensional route. The router's guides in 8d's failed
database, read with ``scripts/route_guides.py``, show why:

* Clock nets above the leaves may use only M6 and M7 (``set_routing_layers -clock M6-M7``), while the two-dimensional
  route counts the capacity of every layer. In the 907 routing cells with nine or more M6 guides, 39% of the guides
  belong to such clock nets, and in the 25 cells with eight or more M7 guides 80% do, most of them in and beside the spine
  of column 0.
* The tree builder gives each of the distributor's 16 entry clocks (85 registers spread over the whole spine of column 0,
  x = 0 to 131 um) an H-tree: a buffer at the gate, four branch buffers stacked in pairs at x = 33 and 100 um, eight leaf
  buffers. Each entry's branch nets ran along the spine on M6, and the vertical legs of all 16 trees met at the same few
  x on M7.
* Across a vertical cut of the spine of column 0 about 430 nets have M2, M4 or M6 guides, against about 370 tracks on the
  router's grid (specification, wire plan). The distributor's own nets are 120 to 170 of them, its clock nets 50 to 80,
  and nets through the repair's repeaters 60 to 90. On 9a (the flow of 8d up to the clock tree) 25 of the 96 repair nets
  across x = 60 um are record beat bits on their way to column 1's near stage and the middle stage: the repair split
  each such bit into one repeater per stage, both beside the driver in the spine, so the two wires could not share the
  bit's band row over slice 0.
* In 9a global placement leaves 581 cells over the slices (137 of the distributor's, 43 of the west port's). The placement
  stage's repeater rule moved every one of them beside the driver of its first input, and for a register that is often
  its scan predecessor: the distributor's ``gen_entry[11].stored[70]`` went from over slice 0 at x = 13 um to the channel
  at x = 127 um, and its scan and data wires then crossed the whole spine.

Changes tried
-------------

* Gated trees in one level (``flow/scripts/top_clock_tree_post.tcl``): after the tree builder, the branch buffers below
  every clock gate and feed are taken out, so the first buffer drives the leaf buffers itself over one net (28 trees and
  87 buffers in 9a). A tree that would drive more than 16 leaf buffers so keeps its levels (none did).
* M6 cut 20% instead of the stock 25% (``flow/scripts/top_global_route_pre.tcl``), with the cut over the slices raised from
  60% to 62.5% so that the model of the reserved tracks keeps its capacity (0.8 x 0.375 = 0.75 x 0.4). The router's own
  log asks for it (``GRT-0704 Try reduce the layer adjustment from 25% to 20%``), and the spine's M6 carries no pin
  access.
* Column 0's record stages under the slices' record pins: the west stage, column 0's near stage and its column stage,
  270 registers and 264 inverters, placed below the pins of their bits (x = 4.6 to 18.5 um), each on a spine row of its
  own.
* Repeaters beside band registers (``flow/scripts/top_resize_post.tcl``): a repeater whose input net also drives a band
  register goes beside that register on its row, so a beat bit's second repeater starts the band's next leg where the
  first leg ends.
* Only cells with one signal input move beside their drivers after the repair; other cells that global placement left over
  a slice go to detailed placement, which finds each a site within 27 um.

Runs
----

All are the top's flow from the floorplan of the current commit (``do-place do-cts do-5_1_grt``, 4 threads, the flow's
30 iterations) on the views of slice-eco-6. The figures are the overflow listed in the router's congestion report after 5
to 30 iterations, and the router's final total (GRT-0116). Runs far worse than 9a after 10 iterations were stopped there.

======  ==================================================  ======  =====  =====  =====  =====  =====  ===========
Run     Change                                              5       10     15     20     25     30     Total
======  ==================================================  ======  =====  =====  =====  =====  =====  ===========
8d      top-grt-8d (commit c0cce8a)                         4,958   1,416  369    172    85     47     261
9a      gated trees in one level                            5,009   1,190  162    128    101    49     178
9b      9a and M6 cut 20%                                   3,182   796    114    12     3      12     115
9c      9a, record stages under the record pins and         13,934  9,408  --     --     --     --     stopped
        repeaters beside band registers
9d      9c and M6 cut 20%                                   12,527  8,740  --     --     --     --     stopped
9e      9d, only single-input cells beside drivers          9,523   6,549  --     --     --     --     stopped
9f      9a, repeaters beside band registers, only           3,055   499    128    97     92     18     182
        single-input cells beside drivers
9g      9f and M6 cut 20%                                   2,656   423    232    104    22     1      200
9h      9b, only single-input cells beside drivers          2,760   309    95     4      8      12     119
9i      9h's clock tree, clock nets above the leaves on     2,894   383    95     18     5      6      0
        M2 to M7 (diagnostic, global route stage only)
======  ==================================================  ======  =====  =====  =====  =====  =====  ===========

Final reports::

    9a  M6  1278838  159050  12.44%  4 / 0 / 158    M7  2850016  491370  17.24%  1 / 2 / 20    Total 5 / 2 / 178
    9b  M6  1344458  170114  12.65%  2 / 0 / 97     M7  2850016  477787  16.76%  0 / 2 / 17    Total 2 / 3 / 115
    9f  M6  1278838  144135  11.27%  3 / 0 / 171    M7  2850016  467190  16.39%  1 / 1 / 10    Total 4 / 2 / 182
    9g  M6  1344458  153337  11.41%  3 / 0 / 166    M7  2850016  453747  15.92%  0 / 2 / 34    Total 3 / 2 / 200
    9h  M6  1344458  155564  11.57%  2 / 0 / 105    M7  2850016  463504  16.26%  1 / 1 / 14    Total 3 / 1 / 119
    9i  M6  1344458  154783  11.51%  0 / 0 / 0      M7  2850016  449268  15.76%  0 / 0 / 0     Total 0 / 0 / 0
    (columns: resource, demand, usage, max H / max V / overflow; GRT-0116 in each but 9i)

What the runs show
------------------

One level per gated tree took the M7 overflow from 111 to 20 (9a against 8d) and the wire length from 1,073,110 to
1,049,159 um. After the tree the top's registers arrive at 522.0 to 581.7 ps at the slow corner (519.6 to 572.6 in 8d), the
clock slew is at most 60.7 ps at the slow corner with 14 clock pins over the flow's 55 ps (50.9 ps and none in 8d), and
the repair after the tree ends at -111.1 ps of setup (TNS -0.42 ns) and +8.0 ps of hold with placement parasitics, as in
8d. The guides of 9a still show the distributor's entry clocks among the nets with the most M6 guides in full routing
cells (33% of the guides there are clock nets above the leaves, against 39%), now one net per entry along the spine.

The record stages under their pins (9c) put 534 cells into 15 um of the spine's west end, beside the distributor and the
west port, and the report's overflow there rose to 13,934 after 5 iterations, most of it on the beat between the three
stages and on the distributor's entry clocks at x = 0 to 40 um; it is not in the flow.

Leaving the other cells that global placement put over a slice to detailed placement (9e against 9d, 9f against 9a, 9h
against 9b) took the report after 10 iterations down by a quarter to three fifths, the wire length to 987,733 um (9h),
and the repair after the tree to -109.6 ps of setup (TNS -0.36 ns, against -0.42) with +7.7 ps of hold; the clock slew
after the tree is at most 51.9 ps at the slow corner. The repeater beside the band register did not help: with it (9g)
the report after 20 iterations was 104, without it (9h) 4, and its total after the layer assignment was 200 against 119.
It is not in the flow.

In every run the two-dimensional route comes down to a few cells after 30 iterations (the report lists 1 to 49), and the
layer assignment that follows adds about 100 to 200, most of it on M6: the runs' totals stay between 115 and 200 whatever
the report lists. The M6 guides of 9h (picture ``doc/images/grd_top_m6_guides_9h.png``, drawn by
``scripts/route_guides.py``) are densest in the spine of column 0, and across its cuts stand 430 to 460 nets with
guides on M2, M4 or M6: the distributor's 110 to 160, nets through repair buffers 100 to 125 and clock nets 35 to 67. The
clock nets above the leaves must take M6 there, so the horizontal demand that the spine of column 0 has to fit on M6 alone
is what is left to lower; neither more M6 capacity (9b, 9h) nor the moves of this run closed it.

Among the nets through repair buffers across x = 60 um in 9h, 19 carry u_return_west's inputs, which the plan gives band
4 rows over slice 4 (x = 1 to 126 um, y = 140 to 147 um). Their guides leave the band and run up into the spine and back:
``net5335`` (bit 1) goes from its repeater in the channel at (126, 147) um to its register in the west margin at
(1, 147) um by way of the spine at y = 187 to 193 um. The slice's M6 supply wires stand in groups of four every 2.56 um
across the whole slice, between its reserved tracks, and the router's model gives the routing cells that hold such a
group little or no M6 capacity (specification, wire plan): counted from the slice LEF, 29% of the rows of routing cells
over slice 4 hold part of a group. Bit 2's row is one of them, bit 1's is not, and both detour: a band gives every
bit a row pair (0.54 um, about one routing cell), so a bit whose cell row has no M6 takes a neighbour's, and the
neighbour's bit then has none either. Counted over the whole top, 358 nets that have no pin within 4 um of the spine have
guides in it (251 of them through repair buffers, 43 u_return_west's, 20 u_return_middle's), with their pins on the rows
of band 1 (y = 200 to 270 um) and band 4 (y = 120 to 180 um). The plan does not yet keep its band rows clear of those
cells, and the router's model does not give each row of routing cells the reserved tracks that it has (one or two, since
the supply groups lie between the reserved tracks); that is the next cause to take out, with the 28 beat bits through
repeaters to column 1's near stage.

9i settles what the layer assignment adds. It is 9h's database after the clock tree, routed again with one change in the
global route's pre script, ``set_routing_layers -signal M2-M7 -clock M2-M7``: the clock nets above the leaves may use
every layer, as the leaves already do. The report after 30 iterations lists 6 and the route ends with no overflow at all
(wire length 973,937 um), so the M6 that the layer assignment could not find in 9h is the clock nets' share of it. The
run was a diagnostic and is not in the flow: the project's rule puts at least 90% of each level's trunk length on its
trunk layers (M6 and M7 at the top), and with this range the router may lay the top's trunks, the project's own core_clk
trunk among them, on any layer. The top's trunk share under it was not measured (the stage's repairs after the route were
still running when this was written). Keeping the project's own trunk on M6 and M7 and freeing only the gated trees'
single-level nets, or the model of the reserved tracks above, are the ways on from here.

In the flow now: gated trees in one level, M6 cut 20%, and only single-input cells beside their drivers (9h). Its global
route still stops with overflow (119), so the top was not detail-routed.
