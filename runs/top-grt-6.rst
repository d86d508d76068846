top-grt-6: the distributor and the patch chain moved off the spine of column 1
================================================================================

top-grt-5 left 5,981 of overflow at global route, along the spine and within about 20 um of it over the slices, worst over
column 1. The distributor, which the placer spread from the west margin to the middle of column 1, looked like the next
cause. These runs moved it, and then the patch chain, off that spine. All are probes in a worktree of commit 1fea3d1 on
the views of slice-eco-4 (slice-route-5), with the same global route as top-grt-5: the top after its clock tree, 10 extra
iterations (30 in 6c), overflow allowed, 4 threads. Only the change of 6d and 6e is now in the flow.

======  ======================================================================  ======  ======  =======  =======
Run     Change                                                                  M2      M4      M6       Total
======  ======================================================================  ======  ======  =======  =======
6a      1fea3d1 as it is, on the views of slice-eco-4                           866     846     4,298    6,070
6b      soft blockage over the spine of column 1 during global placement       828     1,184   4,816    6,908
6d      each patch chain inverter in the channel between its two nodes, on a    558     671     4,831    6,181
        row of its own beyond the outermost band
6c      6a with 30 extra iterations, as many as the flow's own global route     17      26      1,791    1,921
6e      6d with 30 extra iterations                                             8       17      612      740
======  ======================================================================  ======  ======  =======  =======

Two other ways to hold the distributor at the west end stopped before global route:

* One inclusive region with a group, a single box from the west edge to the channel west of column 1 over the whole
  height, made global placement diverge as the two smaller regions of top-grt-5 did (``GPL-0305``).
* Scaling the x positions of the distributor's 2,935 spine cells into the spine of column 0 after global placement left
  51 cells that detailed placement could not place (``DPL-0036``), and 36 with the channel west of column 1 added.

What the runs show
------------------

The blockage did what was asked of it. No distributor cell stayed in the spine of column 1 (960 before), the cells went to
the west margin (640), the channel west of column 1 (2,259) and the spine of column 0, and the nets across the cut at
x = 128 um fell from 878 to 643 (``scripts/wire_plan.tcl``). The overflow still rose, so the distributor is not what
fills the spine of column 1.

The router's report lists the nets in each congested routing cell. Weighted by overflow, in 6a the patch chain nodes' nets
come first (1,433), then buffer nets of the repairs (1,311), the register request bus (572) and the distributor (386).
Column 1 holds most of it: 1,319 over its slices more than 10 um from the spine, 1,126 in its spine and 916 within 10 um.

In 6d the chain's 768 inverters stood in the channels at 84 to 165 um north and 122 to 179 um south of the spine, so that a
chain wire could climb over the slice on M7 and cross the column on a reserved M6 track. The router took the other leg
order for most of them, along the spine and up the channel: M3 use rose from 26% to 44% and M5 from 22% to 35%, while M6
stayed at 24% and its overflow did not fall. An L-shaped wire with both legs equally short is left to the router's choice,
and with 10 iterations it does not choose the slice side.

With the flow's 30 iterations (6c), the same placement as 6a ends at 1,921, and the spine is clear: 47 of it lies in the
spine of column 1 and 53 within 10 um of it, while 1,011 lies over column 1's slices more than 10 um from the spine, on a
few rows at 20, 35, 75, 90, 95, 140, 150 and 160 um from the spine's middle. The routing cells there hold one or two
reserved M6 tracks, and each is crossed by two or three long nets, most of them the buffered outputs of the register
request stages (``gen_bus_column``), node nets and status stage outputs. The router spent its iterations moving wires out of
the spine onto the reserved tracks, and what is left is where those tracks run out. The iterations are slow at this size:
30 took 85 minutes beside other runs.

At 30 iterations the chain's inverters in the channels pay off (6e): 740 against 1,921, M6 612 against 1,791. The router
now had the iterations to take the slice side, M7 use rose from 14% to 24%, and the chain wires no longer compete with the
buses on the rows near the spine. This change is now in the flow (``flow/scripts/top_wire_plan.tcl``), and its global
route has not been run from the flow yet.

What is left of 6e (329 routing cells) lies mostly over the slices of columns 0 and 1 on rows far from the spine, 160 um
south and 150 um north among them. The nets there join the channel west of column 1 to the middle channel and have both
ends near the spine, so the router detoured them: long-wire repeaters of the repairs (``wire3403`` to ``wire3406``,
BUFx16f, from x = 130 to 278 um), status stage outputs, and scan hops that the stitching drew across columns (the
distributor's ``beat_payload[7]`` to the column 1 answer stage's first flop, 122 um). Scan order that stays within a column,
and repeaters of the repairs placed on the band rows of their nets, are the next changes to judge at global route.

The flow itself then ran from synthesis on commit 7347c93, with this change and the views of slice-eco-6 (slice-route-7),
as top-grt-7. Its global route ran its 30 iterations in 1 h 50 min at 4 threads and stopped with 988 of overflow (M6 820,
M7 137, M4 22, M2 9)::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

After the clock tree the repair left setup at -83.5 ps (TNS -0.39 ns) with placement parasitics, hold +7.8 ps. The top was not
detail-routed.

Not checked here: detailed routing on any of these placements.
