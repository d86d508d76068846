top-grt-5: the spine's M6 straps narrowed
=========================================

After top-grt-4 the overflow stood along the spine and within about 10 um of it over the slices, on M6 most of all (8,026 of
10,973 in 4f). In the spine the top's M6 straps were 0.288 um wide every 2.56 um, VDD and VSS 0.096 um apart, and so took
about 12 of every 40 M6 tracks of the spine, the top's scarcest horizontal resource. The spine's own cells draw little (the
slices take their supply from the M7 wires over them, not through the spine), and the M7 wires meet the M6 straps every
2.56 um. The straps are now 0.16 um (the next width in the layer's width table) every 5.12 um (``flow/scripts/top_pdn.tcl``,
commit 2315e5a), which frees about a fifth of the spine's M6.

Both runs are the same probe as top-grt-4: global route with 10 extra iterations and overflow allowed, on the top's database
after its clock tree, with the views of the routed slice of slice-eco-3 (so comparable with 4f).

======  =====================================================  ======  ======  =======  =======
Run     Change                                                 M2      M4      M6       Total
======  =====================================================  ======  ======  =======  =======
4f      before (top-grt-4)                                     1,375   1,477   8,026    10,973
5k      spine M6 straps 0.16 um every 5.12 um                  892     1,045   3,929    5,981
5l      5k, and M4 cut by 15% in place of 25% (probe only)     769     809     3,680    5,356
======  =====================================================  ======  ======  =======  =======

The change is in the flow; 5l's deeper M4 cut is not, since nothing here shows that the detailed router keeps the spine's
M4 so free. The overflow is still not zero, so the top was not detail-routed.

Where the rest lies
-------------------

``scripts/wire_plan.tcl`` on the placed top of top-grt-4h counts 580 nets across the cut at x = 63 um (column 0), 829 at
128 um (the channel west of column 1) and 826 at 193 um (column 1), against 471 to 656 further east. At the two western cuts
the records count 283 and 301 and the register requests 99 and 142. Most of the records there are the distributor's own
nets: the placer spread its 5,126 cells over the west margin (606), the channel west of column 1 (1,777) and the spine from
x = 20 to 260 um (about 2,200), so its internal wiring runs along the spine of columns 0 and 1 beside the patch chain, where
the overflow is worst: of the congested cells that the router's report lists, 3,217 of 9,046 in 4f and 1,752 of 4,956 in
5k lie over column 1's slices (x = 134 to 264 um), and 1,156 and 901 in its spine. The specification puts
the distributor at the west end of the spine, so a region that holds it there is the next change to judge at global route.
A first try (a probe, not in the flow) put its cells into an inclusive region of the west margin (y = 100 to 290 um) and the
spine of column 0. Added to the region directly, without a group, the placer ignored it (2,771 of 5,120 cells outside);
with a group, global placement stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The region holds about 2,150 um2 for the distributor's 888 um2 of cells and whatever else the placer puts there, in two
pieces 4 um and 11.8 um wide. A second region that adds the channel west of column 1 (x = 122 to 134 um, y = 100 to
290 um), where the placer had put 1,777 of its cells, diverged the same way. Not judged at global route.

Not checked: the top's static drop with the narrower straps, which sign-off measures only on a routed top.
