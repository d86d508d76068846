top-grt-13: placement density at the west end of the spine
============================================================

On 12c's route the detailed router stalled at about 42,000 violations, 78% of its report's markers in the spine of
column 0 west of x = 60 um (top-route-5). These runs read what fills that part of the spine, and place the top again
with a lower target density, so that the distributor spreads out of it.

The cause
---------

The violation report after top-route-5's sixth pass, read by net within x = 0 to 60 um and y = 180 to 200 um, names the
distributor's own nets in 17,129 of the 23,184 markers (``u_distributor/_N_`` and ``u_distributor/netN``), then the
nets that the repairs named for their buffers (8,651 markers on ``netN``) and the patch node of column 0. By type they are M4 and M2 end-of-line keep-outs and shorts, M3 and M6 shorts: local wiring that does not fit, not
the long buses. Cell area in the spine on 12c's database after its route step, in 20 um bins (the spine has about 200
um2 of rows per bin):

==============  ============  ==============  =========  =====================================
x (um)          distributor   patch node 0    others     total
==============  ============  ==============  =========  =====================================
0 to 20         100           6               85         190 um2 (95%)
20 to 40        68            68              49         185 um2 (92%)
40 to 60        90            68              28         186 um2 (93%)
60 to 80        81            64              40         184 um2 (92%)
80 to 100       68            70              45         182 um2 (91%)
==============  ============  ==============  =========  =====================================

Global placement had put the distributor there at its target density of 60%. The wire plan then places the patch node's
cells under the slices' patch pins in the middle rows of the spine, where the placement stage's repair takes them from
38 to 68 um2 a bin, and the clock tree and the route step's repairs add their buffers, so the west end of the
spine ended at 91 to 95%. East of x = 60 um the same density gave few markers (450 and 100 in the next two bins), since
the node's cells there have short, regular nets; the distributor's FIFO entries and its read multiplexers do not.

Runs
----

=====  ==============================================================  ==================================================
Run    What ran                                                        Result
=====  ==============================================================  ==================================================
13a    probe: global placement of 12c's floorplan at a target          the spine west of x = 100 um at 42 to 44% after
       density of 35%, then the wire plan and detailed placement       global placement (58 to 64% at 60%) and 61 to 62%
                                                                       after detailed placement (73 to 85%)
13b    probe: target density 60% with a placement blockage of 30%      global placement honours it and moves the
       over the spine                                                  distributor out of the spine into the channel east
                                                                       of column 0, so that the west port's 97 record
                                                                       bits would cross column 0 to reach it; not kept
13c    fresh build from placement at 35%, 4 threads                    route without overflow (980,166 um) in 40
                                                                       minutes; repair step 55 minutes: setup -270.9
                                                                       ps, hold -162.8 ps after 827 hold buffers, the
                                                                       top's registers at 630.5 to 1006.0 ps; its
                                                                       detailed route was stopped in its first pass to
                                                                       free its threads for 13e, then started again
                                                                       (top-route-7)
13d    fresh build at 30% (the setting of commit d4049f8), 4 threads,  route without overflow (981,101 um) in 31
       then the repair step                                            minutes, repair step 27 minutes
13e    probe: 13d's first detailed pass alone, 7 threads, with its     67,119 violations, as in top-route-6's first
       violation report                                                pass; 41,693 markers in the report
=====  ==============================================================  ==================================================

13d's placement, route step and repair step (global route parasitics, slow corner for setup, fast for hold, in the
flow's mode, where the scan ports are still timed at the core period):

==============================  ==========================  ==========================
Item                            12c (60%)                   13d (30%)
==============================  ==========================  ==========================
spine of column 0, x 20 to 100  91 to 93%                   66 to 83%
route overflow, wire length     0, 972,158 um               0, 981,101 um
setup after the route step      -275.6 ps, TNS -2.15 ns     -274.0 ps, TNS -1.83 ns
hold after the route step       +7.0 ps                     +4.0 ps
hold buffers                    1,702                       1,932
on the record inputs            469                         153
into the distributor            197                         691
slice clock pins                304.3 to 317.1 ps           384.4 to 407.8 ps
top registers                   550.7 to 736.7 ps           641.4 to 886.9 ps
==============================  ==========================  ==========================

The hold buffers are counted by the paths they stand on, over the whole top: fewer sit on the record inputs, more on the
distributor's own paths and on those from the west port into it, whose registers now arrive later (below). The worst
setup endpoints are still the scan output ports, which the functional mode no longer times at the core period
(commit 0dd5818); the flow's own mode keeps them.

The top's registers on the route
--------------------------------

Spread out, the top's registers arrive over 245.5 ps in 13d (375.5 ps in 13c) against 186 ps in 12c. The latest leaves
are those of the band stages in the channel east of column 0 (``clock_leaf_50`` at x = 127 um, y = 125 um: 886.9 ps, its
input at 830.7 ps) and the gated trees of the distributor's FIFO entries, which now reach into that channel
(``gen_entry[12].entry_clk`` at 881.2 ps); the earliest are the leaves of ``core_clk_flops_1`` near the middle channel
at 641 to 689 ps. The tuning on the route can only add delay, so the late leaves set the spread. A clock structure that
reaches the channels' band stages as early as the spine is the next step for the top's skew.

Detailed routing of 13d (top-route-6) and 13c (top-route-7)
-----------------------------------------------------------

``make top-route`` on 13d's route (commit d4049f8, 7 threads), against top-route-5 on 12c's route (8 threads):

======  ==========================  ==========================
Pass    top-route-5 (12c, 60%)      top-route-6 (13d, 30%)
======  ==========================  ==========================
1       129,060                     67,119
2       49,973                      16,068
3       48,311                      12,790
4       43,865                      7,307
5       42,482                      6,648
6       42,055                      6,158
7       stopped in this pass        5,840
8       --                          5,664
9       --                          5,358
10      --                          4,957
11      --                          4,299
======  ==========================  ==========================

The first two passes took 39 and 43 minutes, the later ones 11 to 14. The report after 13d's first pass (13e, 41,693
markers) no longer has its worst cells at the west end of the spine; they lie in the channel east of column 0 (x = 120
to 140 um, over its whole height, where the distributor's FIFO entries now stand with the band stages and their clock
trees), at the foot of the middle channel (x = 240 to 260 um, y = 180 to 240 um, the register block's ``u_top_regs``
with the north pins' nets), and along the band rows over the slices (M6 end-of-line and V5 and V6 cut spacing on the
reserved tracks). By region: over a slice 19,858, channels and margins 13,484, spine 8,351. ``scripts/drc_markers.py``
draws a report per 5 um cell over the floorplan:

.. image:: ../doc/images/grd_top_drc_13e.png
   :width: 60%

After the sixth pass the report of top-route-6 lists 6,158 markers against top-route-5's 29,669, and they gather in four
places: the foot of the middle channel (x = 240 to 260 um, y = 200 to 240 um: 3,586, M3 and M5 shorts and end-of-line
keep-outs on the vertical layers, where the register block's ``u_top_regs`` stands among the north pins' nets that come
down the channel and the register bus that leaves it for the bands), the meeting of the spine with the channel east of
column 0 (x = 120 to 140 um, y = 180 to 220 um: 924), the west margin beside the spine (x = 0 to 20 um, y = 160 to 200
um: 519, the record inputs' hold buffers and the west port) and the meeting of the spine with the channel east of column
2 (313). By region: channels and margins 5,271, spine 608, over a slice 279.

.. image:: ../doc/images/grd_top_drc_route5.png
   :width: 45%
.. image:: ../doc/images/grd_top_drc_route6.png
   :width: 45%

Left: top-route-5 after its sixth pass (12c, target density 60%). Right: top-route-6 after its sixth pass (13d, 30%).

top-route-6 went on falling by 5 to 29% a pass after the sixth (4,299 after the eleventh, 3,056 after the twelfth) and
ended with the session in its thirteenth pass, so it wrote no final report. top-route-7, the detailed route of 13c (35%), left 63,138 violations after its first pass, about as many as
13d's, and was then stopped to free its threads for 13f.

13f: 13d's flow with a placement blockage of 10% over the middle channel from 30 um south to 60 um north of the spine
during global placement only (``flow/scripts/top_global_place_pre.tcl``, taken off again at the start of the global
placement's post script). The register block's ``u_top_regs`` then leaves the channel's
foot (151 um2 there in 13d, none in 13f) for the spine of columns 1 and 2 and the foot of the channel east of column 2,
and the global route ends without overflow (997,441 um, 1.7% longer than 13d's). After the route step's clock tuning, before its repairs, the slice clock pins lie within 9.4
ps and the top's registers at 596.2 to 864.6 ps. The repair step ends at -249.5 ps of setup in the flow's mode (TNS -3.93
ns, the worst endpoint again ``scan_out[14]``) and +7.7 ps of hold after 1,728 hold buffers, against -273.9 ps (TNS -1.83
ns), +4.0 ps and 1,932 hold buffers in 13d. After the repairs the slice clock pins lie within 9.9 ps (335.5 to 345.4 ps)
and the top's registers at 610.5 to 839.4 ps. Its detailed route is top-route-8: 54,754 violations after the first pass, 13,334 after the second, 9,270
after the third and 3,629 after the fourth, against 67,119, 16,068, 12,790 and 7,307 in top-route-6, so the blockage
was kept (its record follows when the run ends).

What the runs show
------------------

* The west end of the spine was too full for its local wiring: at 30% the distributor leaves it, and after six passes
  the detailed router leaves 6,158 violations instead of 42,055. More than half of what is left stands at the foot of the
  middle channel, where the register block sits in the north pins' vertical traffic; the register block placed in the
  spine beside the channel, and fewer hold buffers on the record inputs, come next.
* The global route ends without overflow on both fresh builds, as in 12c.
* Spreading the top's cells lengthens their clock trees: the top's registers spread over 245.5 ps on the route (13d),
  and the clock tuning cannot make the late leaves in the channels earlier. 13c's repair step left hold at -162.8 ps,
  with the top's registers over 375.5 ps.

None of this is a sign-off figure; the top has not been detail-routed clean.
