top-route-10: the top rebuilt from the fixed RTL, routed, and signed off at the top and flat
============================================================================================

The top's RTL changed at commit e036f59 (run record rtl-fix-1), so the whole top was built again with ``make top-final``
from an empty build folder: the slice first (its netlist is unchanged, and its build gives slice-eco-6's layout and
figures, slice-signoff-8), then the slice abstract, the top's synthesis, floorplan, placement, clock tree, global route
with its repairs (top-grt-16a) and detailed routing (top-route-10). The flow and its settings are those of top-grt-14a and
top-route-9. The thread count was 12 up to the global route and 14 for detailed routing, whose last pass was set to the
eighth (``DETAILED_ROUTE_END_ITERATION=7`` on the command line, not in the configuration), so that the final stage, the
sign-off command and flat timing could run on the routed top in the same session.

Global route and repairs
------------------------

=========================================  ======================  ======================
Figure                                     top-grt-14a             top-grt-16a
=========================================  ======================  ======================
Overflow after the route step              0                       0
Wire length                                992,640 um              1,022,302 um
Setup, flow's mode, global-route RC        -278.6 ps, TNS -2.61    -296.5 ps, TNS -4.38
Worst endpoint                             scan_out[14]            scan_out[14]
Hold                                       +5.0 ps                 +7.5 ps
Hold buffers of the route stage            58                      71
Top registers, SS (after the repairs)      551.0 to 599.1 ps       595.8 to 651.0 ps
Slice clock pins, SS (after the repairs)   263.6 to 271.1 ps       290.8 to 312.8 ps
=========================================  ======================  ======================

The route stage's design repair added 1,723 buffers on 1,318 nets and took 13.5 minutes.

Detailed route
--------------

======  ======================  ======================
Pass    top-route-9 (14a)       top-route-10 (16a)
======  ======================  ======================
1       54,684                  56,236
2       12,615                  11,125
3       9,490                   8,511
4       3,642                   3,538
5       2,735                   2,584
6       2,396                   2,392
7       2,184                   2,259
8       2,135                   2,203
======  ======================  ======================

Eight passes took 80 minutes at 14 threads (the first 25). The 2,203 violations stand where top-route-9's did
(``scripts/drc_markers.py``): 1,380 markers in the 20 um cell at x = 240 to 260 um, y = 200 to 220 um at the foot of the
middle channel, 328 in the west margin at y = 140 to 160 um, 248 at the foot of the west channel and 126 at the foot of the
east channel; 2,005 of them in channels and margins, 136 over slices and 62 in the spine. M3 shorts (522) and M5 shorts
(257) lead.

.. image:: ../doc/images/grd_top_drc_route10.png
   :width: 60%

Sign-off (top-signoff-2)
------------------------

``signoff run signoff/grd_top.toml -j 12 --record`` on the final database, with slice-signoff-8 beside it:

==============  ==================================================================================================
Check           Result
==============  ==================================================================================================
pass            lock, placement, size, structure, design, equiv, grid, crossings, parasitics, corners, macros,
                bench, constrained, exceptions, sdc, gatesim, coverage, power, rtl, mutants
slack           setup -130.2 ps at SS in the functional mode, 213 of 10,816 endpoints, TNS -8.59 ns, the worst from
                ``u_distributor/read_pointer[0]`` to ``u_distributor/visibilities_out[4]`` through a chain of eleven
                long-wire and load buffers across the distributor; every other item passes, hold at FF and SS included
clocks          every item passes (clock slew at TT within 60 ps), so its pending row, under which nothing failed,
                failed the run and is removed
electrical      slew over 320 ps on 1,027 pins at SS, 708 at TT and 733 at FF, the worst 1.295 ns at SS on inputs of
                patch node 0 that hang on one tie cell; capacitance passes
ir              fails: VDD 5.78% (40.5 mV) and VSS 3.21% (22.4 mV) against 2.0%, worst at the middle of slice 5
lvs             75 shorts, VDD to VSS among them, where the router's violations are
routing         34 of 38 items fail with the router's 2,203 violations; no net is open
drc             13 rule items fail on the 406 windows that the deck drew of 2,028 (1,335 markers): 694 M5 bends,
                244 M6 and 62 M5 spacing, 159 M6 bends at the channels' feet (x = 136.65, 266.58 and 396.52 um, y =
                200.54 um), via spacing (V6 in the grid's via arrays by the command's note), M4 and M7 spacing
levels          open, since slice-signoff-8 is OPEN
goals           bench_vis_cycles 48.25 against 32 (throughput-2); the outline goals pass
power           393.4 mW at TT on the workload run, of which the eight slices count 382.96 mW (47.87 mW each) and the
                top's own cells about 10.4 mW
==============  ==================================================================================================

The static drop is new. Sign-off counts each slice at the 47.87 mW of its own run, 393 mW in all, and the drop is high
everywhere: no cell sees less than 14.2 mV (2.0%), and the average is 20.1 mV. top-signoff-1's 0.98% (6.85 mV) came from
a run of the command in two parts whose check of the levels failed, so it likely counted the top's own cells alone
(8.06 mW); that was not checked. The top's grid from the M9 bumps to the slices' M6 pins therefore does not carry the
slices' current within the top's 2.0% share, and the cause in the grid has not been found.

The run's verdict is FAIL, on ``clocks`` (the pending row with nothing under it) and ``ir`` (a miss that had no row);
both rows are corrected since.

Flat timing
-----------

``make flat-timing`` with both levels' sign-off netlists and extracted parasitics:

=====================  ================================  ================================
Figure                 SS                                FF
=====================  ================================  ================================
Setup, func            -131.0 ps, TNS -9.24 ns           +134.5 ps
Setup, shift           +688.9 ps                         +835.0 ps
Hold                   +0.2 ps                           +1.2 ps
core_clk skew          64.5 ps (583.0 to 647.6 ps)       58.6 ps (383.1 to 441.8 ps)
reg_clk skew           13.7 ps                           10.3 ps
=====================  ================================  ================================

over 69,017 registers of core_clk and 94 of reg_clk, with parasitics on every driven net (4,880 outputs without loads not
counted). Against top-route-9 the skew falls from 98.7 ps to 64.5 ps at SS, and hold now passes at both corners. The bad
case still fails setup and parasitics.

Other checks
------------

* Scan shift on the final netlists (``make scan-sim-top SCAN_STAGE=final``): ``SCAN SHIFT grd_top: PASS, 20 chains, 69095
  scan flops``.
* Rule report (``make rule-report``): the top's utilization 18.4%, SLVT 5.5% (1,360 of 24,914 cells), no padding or
  reserved M7 track violated, and 76.4% of 10,145.2 um of clock trunk on M6 and M7 over 853 trunk nets, a miss; the slice's
  figures are slice-route-7's.

Not run: the top's hand-off views, which wait for a top routed without violations, and a ``make signoff`` in one go.
