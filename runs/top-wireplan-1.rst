top-wireplan-1: first global routes of the wire plan
====================================================

These were the first runs of the top with the narrowed buses of the wire plan (commit 286026c and then 2c1b85d) and the band
registers placed by ``flow/scripts/top_wire_plan.tcl``. Both took the slice views from a placed slice, to start before the
slice's clock tree was built, and both were routed globally with overflow allowed, so that the overflow could be read.

Nets across the cuts
--------------------

``scripts/wire_plan.tcl`` on the first trial's placement (nets longer than 10 um, by the pins' x extent):

==========  =====  =====  =====  =====  =====  =====  =====
Cut x (um)  63     128    193    258    323    388    453
==========  =====  =====  =====  =====  =====  =====  =====
patch       129    246    261    225    256    270    248
records     218    209    190    66     98     79     0
requests    41     47     47     43     46     25     0
answers     1      46     67     20     34     2      40
status      0      17     25     9      21     19     26
returns     35     20     51     33     22     44     0
other       58     83     134    17     27     79     30
total       502    690    781    424    520    522    361
==========  =====  =====  =====  =====  =====  =====  =====

The records row also counts the distributor's own nets. The distributor (5,240 cells, 901 um2) spread over the first 200 um
of the spine, and so did the west record and return stages, whose placement along their wires the placer is free to choose.

Global route
------------

==========================================  ========  ========  ==========  ===========
Trial                                       M2        M4        M6          Total
==========================================  ========  ========  ==========  ===========
top-grt-3 (before the wire plan)            2,296     6,187     29,361      38,220
1: narrowed buses, long-haul bands          3,139     6,709     37,762      48,020
2: patch pins spread, bands for every bus   4,103     7,642     46,691      58,784
==========================================  ========  ========  ==========  ===========

Both were worse. In the first trial most of the over-slice overflow came from the merger nodes' nets: each slice had its
128 west-pair and 128 east-pair patch pins in two 13 um groups, so 256 node bits with their AND-OR logic sat in 13 um of
spine each and spilled over the slices. The slice's pin plan now spreads the 256 patch pins over the middle of its edge
(commit 2c1b85d), which needs the slice to be rebuilt.

The second trial showed the other cause, which had hidden behind the first: the slice views from a placed slice have no
clock tree, so the slice's clock pin carries the capacitance of all its 8,000 flops (1,171 fF). The top's tree builder then
matched that insertion with chains of 46 delay buffers, 3.6 ns before the top's own registers, and the repair after the tree
read setup -2,254 ps and hold -2,473 ps and added 5,527 hold buffers. Those repair nets (``netNNN`` in the congestion report)
were the largest single source of overflow, in the spine and over the slices next to it. Top trials therefore take the
slice views from the slice's clock tree stage at the earliest.

In both trials about 40% of the congested cells over the slices had no capacity at all. These are the cells that hold the
slice's M6 supply pins, as probe-grt found, so a wire on the band row of such a cell must step to the next row.

What was not checked: timing of the band wires, since the clock was wrong in both trials, and detailed routing.
