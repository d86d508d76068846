top-route-9: detailed route of 14a, final stage and sign-off run
================================================================

``make top-route`` on the route of top-grt-14a (commit c0ff9c5, 14 threads), with the router's last pass set to its
thirteenth (``DETAILED_ROUTE_END_ITERATION=12`` on the command line, not in the configuration), so that the top's
final stage and a sign-off run could be made on a routed database in this session, violations and all.

======  ======================  ======================  ======================
Pass    top-route-6 (13d)       top-route-8 (13f)       top-route-9 (14a)
======  ======================  ======================  ======================
1       67,119                  54,754                  54,684
2       16,068                  13,334                  12,615
3       12,790                  9,270                   9,490
4       7,307                   3,629                   3,642
5       6,648                   2,851                   2,735
6       6,158                   2,603                   2,396
7       5,840                   2,357                   2,184
8       5,664                   2,262                   2,135
9       5,358                   2,020                   2,034
10      4,957                   stopped                 1,900
11      4,299                   --                      1,787
12      3,056                   --                      1,441
13      ended                   --                      1,069
======  ======================  ======================  ======================

The first two passes took 21 and 19 minutes, the later ones 6 to 15 (the last three beside another run's global
route). The clock by place did not change the count much against 13f's route on the same placement, although it has
1,670 fewer hold buffers.

After the thirteenth pass 1,069 violations are left, and 98% of them stand in two places:

* The foot of the middle channel, north of the spine (x = 240 to 280 um, y = 180 to 220 um): 747 markers, M3 and M5
  shorts and spacing. No cell stands in the channel there; the wires do not fit. The nets named most are those of the
  repair's long-wire buffers (``wireN``, BUFx12f and BUFx16f) that carry the record beat from the spine to the 87 flops
  of ``u_record_middle``, which the wire plan stacks in that channel from 1 um above the spine, one bit every second
  cell row, then the patch nodes of columns 1 and 2, the register bus and the column beat.
* The west margin beside the south-west slice (x = 0 to 20 um, y = 120 to 180 um): 314 markers, M3, M5 and M2. The 4
  um margin there is full from y = 140 to 151 um: the return band's flops of ``gen_return_column[0]`` and
  ``u_return_west`` on every second row, and beside them the distributor's FIFO entries that the placer put there,
  their clock gate copies and clock buffers.

.. image:: ../doc/images/grd_top_drc_route9.png
   :width: 60%

Final stage and sign-off
------------------------

``make top-final`` then wrote the GDS with the slices merged in about two minutes, and the sign-off command ran on it in
two parts side by side (``--only``, so neither is a sign-off run): every layout, timing and logic check but DRC and LVS at
8 jobs (8 minutes), and DRC and LVS at 7 jobs.

The first part could not read the final netlist: the clock scripts had given each of their buffers and its output net the
same name (``clock_delay_0``, ``core_clk_flops_0`` and 327 more), which is not legal Verilog, and Yosys stopped on it::

    ERROR gatesim  ... final.v:29038: ERROR: Cannot add cell `\clock_delay_0' because a signal with the same name was
                   already created at final.v:23781.7-23781.20!
    FAIL  parasitics   0 of 3 items passed
          fail SS: 320 of 27022 loaded nets have no or partial parasitics (unrouted or open?): core_clk_flops_0, ...

So the gate runs, equivalence, RTL comparison, structure, crossings, power and IR did not run. Commit 7561918 names those
nets ``NAME_net``; its clock tree stage gives the same arrivals on this placement. The same renaming was applied by a
short script to the final database of this run (329 nets, nothing else changed), and the failed checks were run again on
it:

==============  ==================================================================================================
Check           Result on top-route-9's final database with the clock nets renamed
==============  ==================================================================================================
gatesim         every test passes on the final netlist, reset_core included (its pending row is removed)
equiv, rtl      pass; the copied clock gates are proved equal to the RTL's gates
structure       pass
crossings       pass
parasitics      pass, every loaded net at SS, TT and FF
grid            pass; VDD and VSS are each in one piece (the pending row of the M7 edge straps is removed)
power           8.06 mW for the top's own cells on the bench's workload (4.68 mW of it in the clock)
ir              0.98% (6.85 mV) against 2.0% (its pending row is removed)
slack           setup -206.3 ps at SS (203 endpoints, TNS -6.58 ns), -55.9 ps at TT, +26.2 ps at FF; hold -9.9 ps at
                FF (14 endpoints), -4.9 ps at SS; the shift mode's setup +735.9 ps
clocks          14 of 16 items pass, port skew 37.8 ps among them; clock slew 79.6 ps at TT at one pin of
                ``u_record_west`` against 60 ps
electrical      1,054 pins over the slew limit at SS, 259 of them on one TIELOx1 cell in patch node 0 (3.0 ns), most
                of the rest a little over 320 ps; capacitance passes
routing         31 of 35 items fail with the router's 1,069 violations; no net is open
lvs             53 shorts, VDD to VSS among them, where the router's violations are
==============  ==================================================================================================

The worst setup path runs from ``u_return_west/data_out[22]`` in the west margin to ``u_distributor/close_pending`` in
the spine of column 1 through three long-wire buffers of 180 to 230 ps each; the path was -78.5 ps on 12c's database and
-72.8 ps for the worst internal path of 14a's flow-mode report, so the extracted route costs more than the global route's
estimate there. ``levels`` failed in the first part because the slice's sign-off run in this build did not judge the GDS
that the run read through its link to the slice's build folder; that was not looked into further.

The second part, DRC and LVS at 7 jobs, took 54 minutes. LVS traced the GDS's metal to the cells' pins and found 53
shorts, VDD to VSS among them, where the router's violations are. The DRC deck drew 406 of the die's 2,028 windows
and failed 9 of its 12 judged rule items:

================  =======  ===================================================================================
Rule              Count    Where
================  =======  ===================================================================================
M5.AUX.3          688      M5 bends at the foot of the middle channel (x = 249 um, y = 200.5 um and nearby)
M6.S.1            240      M6 spacing at the slices' east and west edges, inside the slice (x = 118.98 um,
                           y = 277.50 um; x = 138.23 um, y = 72.70 um)
M6.AUX.3          163      M6 bends at the foot of each channel north of the spine (x = 136.65, 266.58 and
                           396.52 um, y = 200.54 um)
M5.S.2, M4.S.2,   118      spacing at the foot of the middle channel
M7.S.2, V4 to V6
================  =======  ===================================================================================

The middle channel's markers lie where the router's violations are. The M6 spacing markers inside the slices' edges
and the M6 bends at the channels' feet lie away from them; whether they come from slice shapes that the slice's
abstract does not show to the top's router, or from the merge, was not read in this session.

Flat timing
-----------

``make flat-timing`` with the slice's sign-off netlist and parasitics (slice-signoff-7) and the top's from the second part
above, four runs and the bad case:

==========  ==================  ==============  ===============  ================================================
Corner      Setup (func)        Setup (shift)   Hold             core_clk skew over 68,921 registers
==========  ==================  ==============  ===============  ================================================
SS          -207.3 ps           +735.9 ps       -4.9 ps          98.7 ps (533.8 to 632.5 ps)
FF          +25.7 ps            +848.4 ps       -7.0 ps          67.3 ps (341.4 to 408.8 ps)
==========  ==================  ==============  ===============  ================================================

reg_clk spreads over 12.6 ps at SS. The skew across the hierarchy, 540.4 ps on the first routed top, is now within its
100 ps, with little to spare. The first run failed its parasitics item on 4,913 drivers without parasitics: every one of
them is a cell output that drives nothing, such as the tree builder's dummy loads, which the SPEF has no net for. The
script now leaves such outputs out as it already did input ports that drive nothing, and counts them in its figure
(``0 drivers unannotated (4913 without loads not counted)``); the bad case, with one slice's SPEF left out, still fails
its parasitics item (51,275 drivers) and setup.

Scan shift
----------

``scripts/scan_shift.py`` on the same final netlist (the top's from the sign-off run, with the slice's final netlist)
traces and shifts every chain: ``SCAN SHIFT grd_top: PASS, 20 chains, 69095 scan flops``, chains 0 to 15 through the
slices with 4,020 flops each, the top's three core_clk chains with 1,563 and its reg_clk chain with 86.

Rule report
-----------

``make rule-report`` on the same final database (top) and slice-eco-6's (slice):

==========================  ==========================================  ==================================
Rule                        grd_top (top-route-9)                       limit
==========================  ==========================================  ==================================
utilization                 18.1% (4,634 um2 of cells in 25,538 um2)    reported
SLVT share                  5.6% (1,368 of 24,642 cells)                at most 28%
padding                     0 of 160 padded cells too close             0
reserved tracks             0 shapes on M7 reserved tracks              0
trunk layers                75.2% of 10,074.2 um on 784 trunk nets      at least 90% on M6 and M7
==========================  ==========================================  ==================================

The top's trunk share is a miss. Which trunk nets carry the 24.8% below M6 has not been read yet; the clock by place
has many short drive, delay and feed nets, which are candidates. Both bad copies fail as they must.

What comes next
---------------

* The foot of the middle channel: the record middle stage's 87 flops stand in that channel from 1 um above the spine,
  fed from the spine through long-wire buffers, beside the patch nodes' and the register bus's nets. Its rows belong
  where the beat arrives rather than in the channel's narrowest part (the wire plan's band 1, strip 2).
* The west margin: probe 15a keeps the placer's cells out of the 4 um margin above and below the spine during global
  placement, as 13f does for the middle channel. Its global route ends without overflow (985,229 um) and its repair
  step adds 85 hold buffers, but the flow's mode reads -316.0 ps of setup (TNS -14.21 ns) against -278.6 ps (TNS
  -2.61 ns) in 14a, since the distributor moves east of the west port. Its detailed route had not ended its first
  pass when this was written.
* Setup at SS: the path from ``u_return_west`` to ``close_pending`` and the others over 200 endpoints; slew after
  detailed routing (a repair and an ECO on the routed database), with one tie cell for each few loads in patch node 0.
* The router's last pass was set for this run; the flow routes until no violation is left or the router's own
  limit.
