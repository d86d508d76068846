top-grt-8: placement that keeps to the wire plan
================================================

top-grt-7, the flow's own global route on the views of slice-eco-6, stopped after its 30 iterations with 988 of overflow.
The router's congestion report names the nets in each congested routing cell. Weighted by overflow, 74% of it lay on nets
through buffers that the flow's repairs had inserted, and a fifth on nets into a scan input. Reading those nets on the
placed top showed three ways in which the placement left the plan:

* Timing-driven global placement keeps the buffers of its trial repairs (1,163 of them, ``keep resizer changes at: 1`` in
  its log). The wire plan then moved the cells on both sides of them and left the buffers where they were. Between each node
  gate and its register under the patch pins of columns 1 and 2 stood such a buffer, so the plan's search from gate to
  register found no register, and the 512 node registers of those columns stayed where the placer had put them, a column east
  of their gates (``gen_node[2]``'s bit 5: gate at x = 281 um, register at 408 um).
* The plan places band registers, not the cells around them. The inverter on a band register's output and the gates before
  its data input stayed where the placer had put them for the registers' old places: ``u_record_middle``'s output
  inverters at x = 157 to 175 um in the spine of column 1, their registers at 253 um in the middle channel, so each bit ran
  90 um along the spine and back out on its band.
* The placement stage's repair put 3,883 of its 4,375 long-wire repeaters on the straight line between their pins, that is
  over a slice, and detailed placement moved each to the nearest free site, for rows near the spine in the spine (2,238
  repair buffers ended in the spine). The wires between those repeaters then ran along the spine or on rows over the slices
  that belong to other buses' bits.

And the scan stitching, shared with the slice, orders each clock branch in horizontal stripes 5.4 um high across a third of
the block. At the top that links band registers in one channel to those at the same height in the next, on the reserved M6
tracks that the band's own bits use.

Changes
-------

* ``GPL_KEEP_OVERFLOW = 0``: global placement does not keep its trial buffers, and the placement stage's repair buffers the
  planned positions.
* The wire plan places, after the registers, each single-input cell on a band register's output and the gates of its data
  input cone within its own stage (up to three levels) on the register's row in its strip (2,263 cells), left PLACED so
  that detailed placement can move them aside after a resize.
* After the placement stage's repair (``POST_RESIZE_TCL``, ``flow/scripts/top_resize_post.tcl``) every cell more than 1 um
  inside a slice goes beside its driver: on the driver's row in the driver's strip, or next to a driver in the spine;
  repeaters driven by repeaters follow in order. In 8d: 4,376 cells, 1,203 into the channels and margins, 3,011 into the
  spine (most beside the node registers that drive the patch chain's hops), 162 left to detailed placement.
* The top stitches its scan chains with its own script (``flow/scripts/top_scan_stitch.tcl``): inside a clock branch the
  chain walks regions (each margin and channel in y, each slice column's spine in x) in order of their distance from the
  pins. The slice keeps its own stitching.
* The strips and the placement of one cell on a row moved into ``flow/scripts/top_strips.tcl``, which the wire plan, the
  stitching and the repeater placement share.

Runs
----

All are the top's flow from global placement (``do-place do-cts do-5_1_grt``, 4 threads) on the top's synthesis and
floorplan of top-grt-7 (same RTL and scripts up to placement) and the views of slice-eco-6, with the flow's 30 iterations
unless given. The figures are the overflow listed in the router's congestion report after 5, 10, 15, 20, 25 and 30
iterations (the report's sum, which is below the router's own total: top-grt-7's 30-iteration report lists 522 against its
total of 988), and the router's final total where the run went that far. Runs that were clearly worse than 8d at 15
iterations were stopped there.

======  ==================================================  ======  =====  =====  =====  =====  =====  ===========
Run     Change                                              5       10     15     20     25     30     Total
======  ==================================================  ======  =====  =====  =====  =====  =====  ===========
7       top-grt-7 (commit 7347c93)                          11,111  7,780  2,309  9,834  1,893  522    988
8a      buffers not kept, followers, repeaters moved        9,379   5,355  2,523  7,810  --     --     stopped
        along their rows to the nearest channel
8b      8a and the top's own scan stitching                 9,222   5,041  2,481  --     --     --     stopped
8c      8b and strong chain and follower inverters          5,874   2,250  751    --     --     --     stopped
        (INVx8, x4), 3,322 repeaters
8d      8b with repeaters beside their drivers              4,958   1,416  369    172    85     47     261
8e      8d and the strong inverters of 8c                   6,290   3,022  1,018  --     --     --     stopped
8f      8d with 60 iterations (report after 35 to 60:       4,958   1,416  369    172    85     47     273
        21, 6, 1, 1, 98, 245)
8g      8d and a density cap of 70% over the spine of       4,358   751    280    811    403    325    stopped
        column 0 during global placement
======  ==================================================  ======  =====  =====  =====  =====  =====  ===========

8d's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1278838        162894           12.74%             5 /  1 / 149
    M7             2850016        494219           17.34%             1 /  6 / 111
    Total          7138052       1705856           23.90%             6 /  8 / 261
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The route's wire length fell from 1,448,725 um (top-grt-7) to 1,073,110 um, and M6 use from 16.6% to 12.7%. After the clock
tree the repair left setup at -109.0 ps (TNS -0.46 ns) with placement parasitics, hold +8.0 ps, 908 hold buffers. On the
placed top (``openroad`` on 4_cts.odb) nets with every pin within 0.5 um of the spine span 33,459 um in x in 8a and 50,186
um in 8d, against 114,064 um in top-grt-7; repair buffers in the spine went from 2,238 to 367 (8a) and 2,916 (8d, beside
their drivers, so without long spine wires).

What the runs show
------------------

Moving the repeaters along their rows (8a, 8b) took the spine's own demand down most, yet the overflow after 15 iterations
stayed where it was: the repeaters sat at the heights where the repair's straight line had put them, so each opened a
horizontal wire on a row that another bus's bit owns, and the report's congestion moved from the spine to the rows far over
columns 1 and 2 (patch chain hops and their repeaters first). Beside their drivers (8d), a long wire leaves its source on
the source's own row, which is the plan's assignment, and 8d is the first run whose overflow falls steadily with the
iterations, by about half every five. Stronger inverters cut the repeaters by a quarter and helped while the repeaters
were moved along their rows (8c against 8b), but with repeaters at their drivers they made it worse (8e against 8d); they
are not in the flow. The top's scan stitching changed little at 15 iterations on its own (8b against 8a).

What is left after 30 iterations of 8d lies in the spine of column 0 and within 10 um of it, between x = 10 and 130 um:
the distributor's own nets and clock nets, the west port and the record west stage, whose registers the placer spread
along the spine from x = 15 to 210 um, and column 0's record stage in the spine at x = 97 to 113 um.

With 60 iterations (8f, the same placement as 8d) the report's list fell to 6 after 40 iterations and to a single
routing cell after 45 and 50: (263.3, 216.0) um, where the middle channel meets column 2 and the cell holds one
horizontal track for two nets (a register answer and a repeater net). The router then moved wires back out and ended at
273 after its 60 iterations (M6 208, M7 60), about 3 h 30 min at 4 threads, the last iterations about 4.5 minutes each. More
iterations alone do not close the route.

The repeaters that go beside their drivers fill the spine of column 0: 794 of them sit on node 0's patch chain hops, and
the cells there take 61 to 71% of the spine's area after detailed placement (46 to 55% after global placement), against 15
to 50% along the rest of the spine. A partial blockage that capped global placement at 70% over that spine (8g, removed
again before detailed placement) held it to 34 to 40% after global placement and 41 to 58% after detailed placement, but
its overflow went up and down with the iterations and stood at 325 after 30 against 8d's 47; it is not in the flow.

The changes of 8d are in the flow. Its global route still stops at 30 iterations with overflow, so the top was not
detail-routed.
