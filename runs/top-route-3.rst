top-route-3: the top to GDS as a first pass
============================================

This pass took the top from synthesis on the frozen RTL (bc7f656) to a GDS and a sign-off run, on the slice views of
slice-eco-1. The spine's overflow is not solved (design review P11), so the flow was set to finish anyway: global routing may
end with overflow, the incremental repairs and antenna fixes after it are skipped, and detailed routing stops after its
first pass. The results are a dirty layout to run the sign-off command and the project's own checks on, not a candidate for
hand-off.

Clock tree and hold buffers
---------------------------

The first clock tree on this RTL (top-cts-5) inserted 12,118 hold buffers for 3,780 endpoints, and detailed placement then
failed on 90 cells at the west end of the spine (``DPL-0036``), where the west port, the distributor and their buffers sit.
Counting the endpoints of the hold buffers of top-cts-4 showed why: about 2,100 of the 3,500 buffer chains ended on a scan
input (1,258 in the distributor alone), against about 1,100 on data inputs. The chains were stitched by location, so
consecutive flops often hung on different gated clock nets, whose skew the shift path must then absorb. The stitching now
keeps each clock net's flops together and visits the nets in order of their distance from the chain's pins, and the
legalization after the repair may move a cell up to 2,000 sites and 400 rows.

===========  ===================  ==============  ============  ============
Run          Scan order           Hold endpoints  Hold buffers  Setup (ps)
===========  ===================  ==============  ============  ============
top-cts-5    location             3,780           12,118        not legal
top-cts-6    clock net, location  1,648           6,019         -199.7
===========  ===================  ==============  ============  ============

Hold after the repair is +6.0 ps. The setup figure is the flow's, with ``scan_en`` free: its worst endpoints are the slices'
``scan_in`` pins at 941 ps, shift paths that sign-off times only in the shift mode at 10 ns. The top's clock arrivals still
spread over about 240 ps at FF (390 to 627 ps from the clock port, read on top-cts-4), which is the cause of the remaining
hold buffers on the slices' outputs (node, answer and status registers) and on the west inputs.

Global route
------------

With overflow allowed, the router dropped the non-default rule of a few clock nets at a time and began its iterations again
each time: eight restarts and 35 nets after 70 minutes, when the run was stopped. The rules of all 107 clock nets that had
one now come off before global routing. The flow's incremental pass after power recovery then stopped on the overflow that
the first pass had been allowed (``GRT-0116``), so the top's pre-route script makes every pass that ends an incremental route
allow it too. The route then finished in 16 minutes:

===========  ============  ========  ========  ========  ========  ========
Run          Total         M2        M4        M6        M7        Others
===========  ============  ========  ========  ========  ========  ========
top-grt-3    38,220        2,296     6,187     29,361    347       29
===========  ============  ========  ========  ========  ========  ========

top-route-2 reported 48,705 in its 10,052 most congested cells (the report lists no more). Of the 10,813 in this run's
10,000 listed cells, most lie within 40 um of the spine, on both sides of it.

Detailed route, GDS and sign-off
--------------------------------

The detailed router's first pass took 54 minutes at 8 threads and left 40,721 violations. A second pass was then 10% done
after 12.5 minutes, so it would have taken about two hours, and the run was stopped; the flow now stops after the first
pass (``DETAILED_ROUTE_END_ITERATION = 0``). That setting sits in the routing section of the top's settings, which the global
route's key also reads, so the global route ran once more, with the same result.

The first pass took 37 minutes at 11 threads and again left 40,721 violations, with 561,461 um of wire and 405,118 vias. Its
DRC report lists 37,785 markers: shorts (10,000, where the report stops counting them), cells to check again (9,743),
end-of-line keep-outs (7,948), cut spacing (5,038), metal spacing (2,769) and end-of-line spacing (1,269). In the layout
picture they follow the spine and the overflow over the slices next to it.

The flow's final report stopped on its own drop analysis: two M7 edge straps of VDD, at x = 0.064 and 514.624 um, connect to
nothing (``PSM-0069``). The top's settings now leave the drop to sign-off, which reads the bumps; the straps themselves are an
open fault of the top's power grid. The GDS, with the eight slices merged, is 154 MB.

The whole ``signoff run signoff/grd_top.toml`` (73 minutes at 12 jobs, most of it DRC) ends ``SIGNOFF FAIL grd_top (not signed
off): 18 passed; failed: structure, grid, routing, ir, drc, lvs, slack, clocks, electrical; open: levels, goals``. The
function checks pass on the top's netlists (equivalence, gatesim 22 of 22, bench, coverage, mutants, rtl), as do placement,
macros, parasitics, corners, crossings, the SDC checks and power (388 mW, 380 mW of it the slices). The misses, each in
signoff/pending:

==============  ==========================================================================================
Check           Figure
==============  ==========================================================================================
structure       12 record bits (95 to 84) unread, which the interface reserves; now listed as allowed, and a
                rerun of this check alone passes
grid            the M7 edge straps of VDD and VSS connect to nothing
ir              not measured, since neither supply is in one piece
routing, drc    41 of 45 router items and 19 of 22 DRC items fail, 5,303 DRC markers
lvs             449 shorts, VDD to VSS among them
slack           setup -295 ps and hold -368 ps at SS (151 and 857 endpoints)
clocks          port skew 325 ps at the west port registers, clock slew 206 ps at TT
electrical      978 pins over the slew limit at SS, 5 over the capacitance limit
levels, goals   the slice's own run is open; 32.46 cycles per visibility
==============  ==========================================================================================

The project's own checks on the same layout: the rule report passes at the top (SLVT 0.7%, 0 padding violations among 145
padded cells, 0 shapes on reserved M7 tracks, 93.6% of trunk length on M6 and M7) and fails the slice's trunk layers (89.6%);
scan shift passes through all 20 chains (69,106 scan flops) on the final netlists; flat timing fails with setup -295.1 ps
(SS) and -36.0 ps (FF), hold -370.8 ps and -323.3 ps, core_clk skew 540.4 ps at SS across the hierarchy, and 4,725 top
drivers without parasitics, while its bad case fails as it must.

Next: a floorplan in which the spine's buses leave the spine (design review P11), the edge straps, a top clock tree that
holds the top's registers and the slices to 100 ps, and the repairs after global routing once it has no overflow.
