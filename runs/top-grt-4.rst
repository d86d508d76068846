top-grt-4: the wire plan at global route with the router's model fixed
========================================================================

probe-grt-2 found why top-wireplan-2 had whole rows over the slices without capacity: the slice's M5 obstruction took about
half of M6 above it. With the LEF for the top flow blocking M1 to M4 only, M5 cut over the slices and M6 cut by 60% (commit
34e5a8b), the router gives the cells over a slice one or two tracks, and the overflow that is left is demand, not model.
These runs judge the plan and the changes that followed, all at global route with 10 extra iterations and overflow allowed,
on the top's database after its clock tree. Run 4a is the top on the slice views of slice-cts-6; 4b to 4e are the same on
the current flow's databases, 4f and 4g on the views of the routed slice (slice-eco-3).

======  =======================================================  ======  ======  =======  =======
Run     Change                                                   M2      M4      M6       Total
======  =======================================================  ======  ======  =======  =======
wp-2    before the model fix (top-wireplan-2)                    3,326   7,702   45,589   56,957
4a      model fixed                                              2,081   2,643   15,544   20,406
4b      same on the flow of this session                         1,957   2,613   17,955   22,665
4c      M2 at 30% instead of 50%                                 1,693   1,887   13,096   16,811
4d      M2 and M3 at the stock 25%                               1,768   1,827   10,859   14,576
4e      4d, and signal wires estimated on M6 at placement        1,424   1,520   8,821    11,900
4f      4e on the routed slice's views                           1,375   1,477   8,026    10,973
4g      4f, and each node's cells under its patch pins           1,302   1,623   8,372    11,450
4h      4g, and the bands 19 to 20 um farther from the spine     1,246   1,967   7,841    11,180
4i      4h, and M4 cut by 15% instead of 25%                     1,186   1,345   7,435    10,087
======  =======================================================  ======  ======  =======  =======

The 4a run was also given 30 iterations. The overflow listed in its reports fell only from 10,960 to 10,494 between the
10th and the 15th, and it was stopped at the 19th, so more iterations are no cure.

Causes and fixes
----------------

In 4a the overflow lay along the spine and in the rows over the slices next to it, mostly overflow 1 in cells with a
capacity of 1 or 2 over the slices and 18 to 21 in the spine. Three causes were found and fixed in turn:

* The top took the slice's cut of M2 to 50% and M3 to 35%, which serves the slice's pin access. In the spine it leaves 7 of
  the 14 M2 tracks of a routing cell. The top now keeps the stock 25% (4c, 4d).
* Repair at placement estimated every signal wire with the platform's average resistance (32 ohm/um), found 622 slew
  violations on long nets and put 1,624 buffers on them, most into the spine (839 ``wire`` buffers and 1,427 ``place``
  buffers in the spine of 4b). The top's long wires run on M4, M6 and M7, so the top now estimates them on M6
  (``flow/scripts/top_wire_rc.tcl``). Placement then found 468 slew violations and added 1,262 buffers (4e).
* The nets named in the congested cells at the columns' ends and in the middle of column 1 were mostly the merger nodes'
  (``gen_node[c].u_node``): the placer had gathered each node's cells, so the 512 wires from the two slices' patch pins ran
  along the spine to them. The wire plan now puts the OR gate and register of each bit under its patch pins, which stand at
  the same x on the two pin edges across the spine (4g).

Neither of the last two placement changes lowered the overflow (11,450 and 11,180 against 10,973), and a deeper cut of M4
in the spine (4i, a probe only) took 10% off. The nets of ``gen_node`` that the congested cells
still name are the chain itself: each bit's register in column c drives the chain input of column c + 1, about 130 um to
the east (for example ``gen_node[1].u_node/node_data[40]`` at x = 163 um to its inverter at x = 292 um), so 256 such wires
cross every column boundary in the spine, beside the distributor's, the record spine's and the register bus's. Summed over
a vertical cut, the top's horizontal demand is now close to what the spine and the reserved tracks next to it hold, and the
router keeps the long buses within about 20 um of the spine, where the overflow stays. What is left is a question of the
plan, not of the flow's settings: the chain's share of the spine against the 12 um channel limit. The bands of 4h were
put back to their planned heights, since they gained nothing, and the node placement of 4g stays in the flow.

Not done: no run without ``-allow_congestion`` and no detailed routing, since the overflow is not zero. The pictures are
``doc/images/grd_top_congestion_4a.png`` and ``doc/images/grd_top_congestion_4g.png`` (made by
``scripts/congestion_picture.py`` from the router's report, which lists at most about 10,000 cells).
