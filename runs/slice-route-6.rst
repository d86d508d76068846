slice-route-6: scan input buffers and sibling leaves, routed, ECO and sign-off
==============================================================================

This build covers slice-route-6 (placement to detailed routing, on the synthesized netlist and floorplan of slice-route-5),
slice-eco-5 and slice-signoff-6. It takes on two of the three checks that slice-signoff-5 left open, both in the flow
(commit b9ce9fe):

* ``flow/scripts/scan_port_buffers.tcl`` now buffers the scan inputs as well as the outputs. After stitching, a scan_in
  port met its first flop directly, and hold repair had buffered scan_in[0] but not scan_in[1]. The step found 4 ports to
  buffer (2 in, 2 out).
* ``flow/scripts/clock_tree_post.tcl`` moves a register to a sibling leaf when its own leaf buffer is more than 10 um away
  and a sibling's (same input net, so the same number of stages) is under half that distance, and no leaf grows past its
  largest sibling. In slice-route-5 the leaf ``clknet_2_0__leaf_u_sorter/g_slot[9].slot_clk`` drove six flops within 4 um
  and ``g_slot[9].tile[10]`` 21 um away, 2 um from a sibling's buffer. The router took that net over 126 um, and its pins
  saw 106.84 ps of slew at TT. The step moved 78 registers in this tree, that flop among them.

Stage times at 8 threads: placement 3 min, clock tree 3 min, global route 6 min 32 s, detailed route 63 min (7 passes:
15,432, 1,926, 1,351, 48, 8, 8 and 0 violations), ECO 2 min. The ECO made 2 slew swaps, no setup swap and 13 hold swaps::

    Before ECO: hold fast -0.2 ps, setup slow 19.4 ps, hold TNS -0.2 ps
    Slew swaps: 2 made, 1 pins left over the limit
    After ECO: hold fast 0.7 ps, setup slow 19.4 ps, hold TNS 0.0 ps

slice-signoff-6
---------------

``SIGNOFF FAIL grd_slice (not signed off): 26 passed; failed: clocks, electrical; open: rtl``

======================================  ===============================  ===============================
Item                                    slice-signoff-5                  slice-signoff-6
======================================  ===============================  ===============================
clock slew at TT (limit 60 ps)          106.84 ps, 7 pins over           52.9 ps, none over
port buffers                            scan_in[1] without one           every port buffered
signal slew at SS (limit 320 ps)        none over                        324.5 ps on one scan input
setup, hold (sign-off)                  +15.2 ps, +5.2 ps                +19.4 ps, +5.0 ps
port skew at SS (limit 47 ps)           24.0 ps                          20.5 ps
static drop VSS, VDD (limit 0.5%)       0.18%, 0.17%                     0.19%, 0.19%
power at TT, workload run               47.86 mW                         48.00 mW
wire                                    324,500 um                       321,041 um
======================================  ===============================  ===============================

Clocks and electrical fail only on their pending rows, which nothing fails under any more, and on one new pin:
``u_gridder/g_bank[1].u_rmw/g_written[5].b_group[3]/SI`` at 324.5 ps against 320 ps at SS. Its net is a scan hop of 119 um
from ``u_sorter/u_reader/g_buffer[1].stored[52]`` (y = 155.5 um) down to the gridder's bank 1 (y = 36.5 um). The ECO had
already swapped the driving flop to SLVT in its first slew round, so it had no faster twin left, and a larger flop or a
buffer needs a new route. The flow's repair had the net under the limit with global-route parasitics. The rtl check stays
open on its tool row (signoff/pending): 10 registers undecided by the proof, 16 differences in cycle 0 only.

Rule report on slice-eco-5's database::

    utilization      57.6% (7532 um2 of cells in 13067 um2)                     reported (53% at floorplan)    PASS
    slvt_share       1.0% (516 of 50975 cells)                                  at most 28%                    PASS
    padding          0 of 1675 padded cells closer than 0.054 um                0                              PASS
    reserved_tracks  0 shapes on M6 reserved tracks                             0                              PASS
    trunk_layers     88.9% of 9168.9 um on 666 trunk nets                       at least 90% on M5-M6          FAIL

The trunk share did not move. Of the trunk wire off M5 and M6, most is M4 (44 um of the 203 um centre net, 31 of the 55 um
of an early branch), which the detailed router lays inside the routing cells at the trunk buffers' pins. This was read
from the wires; no change was made for it here.

The fix that followed
---------------------

The repairs now keep slew 10% under the limit (``SLEW_MARGIN = 10`` in the slice's placement settings), since the routed
net came out 1.4% over what global routing estimated. That needs a new placement and route (slice-route-7).

slice-route-7, slice-eco-6 and slice-signoff-7
----------------------------------------------

The same flow with ``SLEW_MARGIN = 10`` (commit 5300972), from placement. The leaf step moved 75 registers and the leaf
split cut 5 leaves. Stage times at 8 threads: global placement 1 min 45 s, clock tree 2 min 46 s, global route 4 min 55 s,
detailed route 57 min 21 s (7 passes: 15,014, 1,881, 1,410, 48, 8, 8 and 0 violations). The ECO found no pin over the slew
limit and made 10 hold swaps::

    Before ECO: hold fast 3.4 ps, setup slow 21.9 ps, hold TNS 0.0 ps
    Slew swaps: 0 made, 0 pins left over the limit
    After ECO: hold fast 5.2 ps, setup slow 21.9 ps, hold TNS 0.0 ps

With the two pending rows that nothing failed under removed, the sign-off command gives::

    SIGNOFF OPEN grd_slice (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +21.9 ps and hold +5.2 ps (both modes, all corners), clock slew 34.5 ps at TT, worst signal slew 283.3 ps at SS
against 320, port skew 17.0 ps against 47, VSS 0.19% and VDD 0.20%, 47.92 mW at TT on the workload run, 324,085 um of wire.
The rtl check stays open on its tool row, with the same 16 cycle-0 differences. Scan shift passes on the final netlist
(both chains, 8,040 flops), and every slice view reads back (``make views-slice``). Rule report::

    utilization      57.7% (7540 um2 of cells in 13067 um2)                     reported (53% at floorplan)    PASS
    slvt_share       0.9% (469 of 50964 cells)                                  at most 28%                    PASS
    padding          0 of 1675 padded cells closer than 0.054 um                0                              PASS
    reserved_tracks  0 shapes on M6 reserved tracks                             0                              PASS
    trunk_layers     89.0% of 9143.5 um on 634 trunk nets                       at least 90% on M5-M6          FAIL

Not run on this build: flat timing and skew across the hierarchy, which need a routed top.
