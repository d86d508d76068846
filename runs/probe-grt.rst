probe-grt: the global router and the slices' reserved M6 tracks
================================================================

top-grt-1 left about 20,000 congested cells with no capacity at all, horizontal ones over every slice and vertical ones over
the slices within about 40 um of the spine. To find the cause we built a small test top: one slice abstract in a 126 x 192 um
die, with 30 two-pin nets from the west edge to the east edge on M6, each pin on one of the slice's reserved tracks, and
10 more nets above the slice. Each variant below was routed globally (FastRoute, the flow's router), and the first two in
each group also in detail.

======================================================  =================  ============================
Slice LEF on M6                                         M6 overflow        M7 resources
======================================================  =================  ============================
no obstruction                                          0                  527,290
bands between reserved tracks (the first LEF)           6,180              53,173
narrower bands, 0.064 um clear of each reserved wire    6,180              53,173
one minimum-width rectangle per slice track             6,180              51,696
one rectangle of zero height per 0.32 um                6,180              51,696
bands as block obstructions of the top, not the LEF     6,180              527,290
======================================================  =================  ============================

Any obstruction on M6 in the slice's LEF, however narrow, makes the global router block M6 over the whole slice, and most of
M7 above it as well. So top-grt-1 could not route over the slices at all, and its vertical wires near the spine had only
M7 left, at a tenth of its tracks. CUGR (``global_route -use_cugr``) saw the same and routed the 30 nets around the slice.

The detailed router reads the same obstruction exactly, but a wide band counts as wide metal there, and a wire on the
reserved track keeps only the 0.032 um minimum spacing to it. With the bands restored after global routing, the first
three passes left 6,665, 2,909 and 3,336 violations, most of them metal spacing to the obstruction. With one
minimum-width rectangle on each of the slice's own tracks instead, the test routed clean in three passes (210, 1, 0
violations) with every net over the slice.

Fix, in the slice abstract and the top flow:

* The slice LEF blocks M6 by one minimum-width rectangle on each of its own tracks (four in five), which is also the
  truer abstract, since the slice's M6 wires are of minimum width.
* The top flow reads a second LEF without those rectangles. Before global routing, M6 over each slice gets a capacity cut
  (``set_global_routing_region_adjustment``). A 0.57 um routing cell holds one or two reserved tracks, 1.8 on average.
* Before detailed routing the rectangles of the complete LEF are added to the slice master.

The size of the cut was read on the top after its tree (top-route-1's database read again from DEF, with the slice LEF
without M6 rectangles), from the capacity that the router gave the congested cells over the slices in its first pass:

=========  ===========================================  ====================
M6 cut     capacity of a congested cell over a slice     M6 overflow, first pass
=========  ===========================================  ====================
70%        1 (6,039 cells), 0 (940)                      31,766
60%        1 (6,048), 0 (964)                            30,071
45%        1 (5,833), 0 (998)                            33,138
30%        2 (4,230), 1 (1,053), 0 (933)                 25,788
=========  ===========================================  ====================

The cells with no capacity are those with the slice's M6 supply pins. The flow takes 30%, which gives two tracks a cell,
12% over the real average, where 45% and more gave about half of it.

* Before detailed routing the rectangles of the complete LEF are added to the slice master.

The top's own run with this flow is top-route-2.
