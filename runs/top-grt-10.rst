top-grt-10: clock gates, the slice supply model and the clock layers
======================================================================

top-grt-9h, the flow's global route, ended at 119 of overflow (M6 105, M7 14), nearly all of it added by the layer
assignment after the two-dimensional route, in and beside the spine of column 0. This run took the three causes that 9h
left open one at a time: the clock nets above the leaves that must run along that spine on M6, the router's model of the
slice's M6 supply groups, and the M6 capacity. It also measured what the top's trunks would keep on their layers if the
clock nets were allowed on other layers, as in the diagnostic 9i.

Changes tried
-------------

* Gate copies with trees (10a, ``flow/scripts/top_clock_tree_pre.tcl``, not kept): before the tree builder, a core_clk
  gate whose registers spread over more than 40 um got one copy for each 30 um of the spread, each beside its share of
  the registers with the same clock, enable and test enable (30 gates, 96 copies). The builder then made a small tree
  below each copy.
* Gates at their registers (10b to 10d, not kept): every core_clk gate drives at most 16 registers within 20 um itself,
  with copies where it has more, and the builder makes no tree below them, so the gated nets are leaves that the router
  may lay on any layer. 10b used ICGx2, 10c and 10d ICGx5 (12 registers in 15 um for 10c, 16 in 20 um for 10d).
* Slice supply ports out of the router's model (10e, not kept): the slices swapped for a master whose LEF lacks the M6
  ports of VDD and VSS, so that no routing cell over a slice loses its M6 to a supply group.
* M6 cut 16% (10f, in the flow): the router's log of 9h asks again (``GRT-0704 Try reduce the layer adjustment from 20%
  to 16%``), with the cut over the slices raised from 62.5% to 64.3% so that the reserved-track model keeps 30% of the
  tracks (0.84 x 0.357).
* Clock layers M4 to M7 (10g) and M2 to M7 (10h, the range of 9i) for the clock nets above the leaves, with the trunks'
  share of their route guides on M6 and M7 counted.
* The router's three-dimensional mode (10i, ``global_route -use_cugr``).
* Feed trees in their levels (10j, not kept): only the trees below clock gates are put in one level, and the trees
  below the feeds keep the tree builder's levels.
* Port registers on feeds of their own (10k, 10m, not kept, ``flow/scripts/top_clock_tree_pre.tcl``): a register that
  takes a data port's input or drives a data port (436 of them, found through buffers and inverters from the ports) goes
  to a feed of its own in its column, so that the delay added after the tree brings the port registers, and not only
  their column's mean, to the mean arrival from which the port budgets count.

Runs
----

All but 10l and 10m start from 9h's placement (9h's clock tree where the tree is unchanged), with the flow's 30
iterations at 4 threads. 10l is the flow of commit 82e6278 built afresh from synthesis in the build folder (clock tree
and global route at 12 threads), and 10m is 10l's placement with 10k's clock tree change. 10e to 10i ran the global
route alone on 9h's clock tree database with ``-allow_congestion``; 10a, 10d and 10f ran the flow's stage
(``do-5_1_grt``), as did 10j to 10m. The figures are the overflow in the router's congestion report after 5 to 30
iterations, and its final total after the layer assignment.

=====  ===============================================  ======  =====  =====  =====  =====  =====  =======
Run    Change                                           5       10     15     20     25     30     Total
=====  ===============================================  ======  =====  =====  =====  =====  =====  =======
9h     the flow of top-grt-9 (commit 59efb96)           2,760   309    95     4      8      12     119
10a    gate copies every 30 um, with trees              5,076   2,611  1,241  2,795  1,534  629    777
10b    gates at their registers, ICGx2                  --      --     --     --     --     --     --
10c    gates at their registers, ICGx5, 12 in 15 um     --      --     --     --     --     --     --
10d    gates at their registers, ICGx5, 16 in 20 um     12,611  8,977  8,211  8,173  4,848  2,726  stopped
10e    no M6 supply ports in the router's model         2,629   520    28     3      2      5      140
10f    M6 cut 16%                                       3,134   514    237    33     17     1      103
10g    clock nets above the leaves on M4 to M7          2,667   537    105    28     1      7      28
10h    clock nets above the leaves on M2 to M7          2,894   383    95     18     5      6      0
10i    9h's settings with ``-use_cugr``                 --      --     --     --     --     --     1,114
10j    10f, feed trees keep their levels                2,641   428    172    13     14     2      103
10k    10f, port registers on feeds of their own        2,357   483    131    65     96     --     0
10l    the flow of 82e6278 on a fresh build             2,816   239    67     6      7      3      123
10m    10l's placement, port registers on own feeds     3,188   456    168    110    111    342    463
=====  ===============================================  ======  =====  =====  =====  =====  =====  =======

10b stopped in the clock tree stage's report: 2,869 clock pins over the flow's 55 ps of slew, worst 156.5 ps at the slow
corner, and 730 delay cells. 10c's detailed placement in the clock tree stage failed on 19 cells (DPL-0036), distributor
registers and one gate copy in the spine of column 0, after 722 copies and the delay cells before them. 10i's figure is
the three-dimensional router's own wire overflow, in its own units, after its three stages (7 s).

Final reports::

    10a  M6  1344458  153976  11.45%  3 / 1 / 599    M7  2850016  347078  12.18%  1 / 4 / 176   Total 4 / 6 / 777
    10e  M6  1450617  155231  10.70%  3 / 0 / 132    M7  2850016  458920  16.10%  0 / 1 / 7     Total 4 / 1 / 140
    10f  M6  1347494  154169  11.44%  3 / 0 / 96     M7  2850016  457525  16.05%  0 / 1 / 7     Total 3 / 1 / 103
    10g  M4   695634  192434  27.66%  2 / 0 / 11     M6  1344458  154974  11.53%  1 / 0 / 15    Total 3 / 1 / 28
    10h  M6  1344458  154783  11.51%  0 / 0 / 0      M7  2850016  449268  15.76%  0 / 0 / 0     Total 0 / 0 / 0
    10j  M6  1347494  155817  11.56%  4 / 0 / 87     M7  2850016  457842  16.06%  1 / 2 / 16    Total 5 / 2 / 103
    10k  M6  1347494  159008  11.80%  0 / 0 / 0      M7  2850016  447888  15.72%  0 / 0 / 0     Total 0 / 0 / 0
    10l  M6  1347494  153070  11.36%  3 / 0 / 109    M7  2850016  458428  16.09%  0 / 2 / 14    Total 3 / 2 / 123
    10m  M6  1347494  159748  11.86%  4 / 0 / 383    M7  2850016  355663  12.48%  0 / 2 / 20    Total 8 / 4 / 463
    (columns: resource, demand, usage, max H / max V / overflow)

Trunk share of the route guides (um of guide length along each layer's direction on the 296 trunk nets of the rule
report, nets that drive only buffers, inverters and gate clock pins; every via stack counts one routing cell on each
layer it passes, so even 9h stays below 90% here)::

    run   M2     M3     M4     M5     M6     M7     M6+M7 share
    9h    539    532    532    534    8,671  7,877  86.1%
    10g   539    532    6,905  5,428  1,427  1,729  18.5%
    10h   3,424  3,765  2,790  1,610  1,489  1,469  19.6%

What the runs show
------------------

Copying the gates moves the spread of a gated group from its clock to its enable, but it does not lower the demand in
the spine of column 0. With small trees below the copies (10a), the copies of all 16 distributor entries stand side by
side, and by their bounding boxes 29 to 32 trunk nets cross the spine's cuts at x = 30, 70 and 80 um, against 19 to 28
in 9h. The entry enables, now driving four or five copies across the whole spine, are among the nets whose guides grew
most, the wire length rose from 987,733 to 1,062,225 um, and the clock tree stage moved 4,193 cells from their placed
sites (3,244 in 9h), 17.0 mm in all (9.4 mm). Without trees the gates need ICGx5 and hundreds of copies, whose cells and
delay cells crowd the same spine (10c, 10d).

The slice supply model is not what pushes band bits into the spine: with the ports gone the router's M6 resource rises
by 8% (1,450,617 against 1,344,458), and the total is no lower (140 against 119). A cut of 16% on M6 (10f) takes the
total from 119 to 103, and it is now in the flow.

The clock layers decide it. With M4 added to the clock nets' range the total falls to 28 (10g), and with M2 to M7 to
none (10h), but the router then lays the trunks on the lowest layers it may: their share of guide length on M6 and M7
falls from 86.1% to 18.5% and 19.6%, the project's own core_clk trunk from 96.0% to 33.5% and 36.3%. The rule (at least
90% of trunk length on M6 and M7) rules both out. The router's two-dimensional stage counts every layer's capacity for
every net, so it sends the clock nets through the spine of column 0 with the signals, and only the layer assignment
finds that M6 there is full. The three-dimensional router (10i) did worse.

Two probes were void. Marking the nets below each gate as signal nets before the route (all 245, or the distributor's
94) gave 9h's result to the unit (119, 987,733 um), since the router takes its clock nets from the timing graph, not
from the net type.

In 9h's database after the clock tree, 896 hold buffers stand in the top, 359 of them in the spine of column 0, and 132
of those end at the 84 registers of the west port, whose inputs from the west edge reach them through chains of up to
seven. A hold path read with the flow's placement estimate shows why: ``rec_data[0]`` is timed from the mean register
arrival (489 ps at the fast corner), while ``u_west_port/west_data[0]`` is clocked at 567 ps, 141 ps of it in one leaf
buffer of the feed ``core_clk_flops_0``, whose input wire runs about 77 um from the feed's first buffer. Bringing the
west port registers to the mean arrival was tried next (10k, 10m, below).

The route is also very sensitive to small changes in the clock tree. The same flow ends at 103 on 9h's placement (10f)
and at 123 on a fresh build (10l). Port registers on feeds of their own brought their arrival to the mean (the west
port's 85 registers at 337 to 353 ps at the fast corner against a target of 358 ps) and 9h's placement to no overflow
at all (10k), but on the fresh build's placement the same change ended at 463 (10m), so it is not a fix and is not in
the flow. Neither it nor feed trees in their levels (10j: 103) took any hold buffers out of the spine of column 0 (373
and 374 there, against 359): the west port's hold need at the fast corner comes mostly from the 5% derates on about
350 ps of insertion, early on the mean and late on the register (47 ps left in 10k's own feed), and the buffers go
where detailed placement finds room.

10k's stage did not run through. Its repair after the route took 58 minutes and added 1,558 buffers for 1,283 slew
violations (5 of capacitance), and the legalization that the flow runs after it failed on 3 cells in the spine of
column 0 (DPL-0036, ``u_distributor/gen_entry[8].stored[41]`` among them) within the stock window of 500 sites and
100 rows. The pre script now widens that window to the one that the clock tree stage uses after its hold repair
(``-max_displacement {2000 400}``). The flow's stage has not yet run through with it.

The global route's overflow is now listed in ``signoff/pending`` with the flow's figures (103 on 9h's placement, 123 on
a fresh build) after the attempts of top-grt-8, top-grt-9 and this run. The top's flow goes on with it: the global route
allows the overflow (a wrapper in the pre script adds ``-allow_congestion`` to the flow's incremental routes after each
repair, which otherwise clear it), the repairs after the route run, and detailed routing must end with no violation.
