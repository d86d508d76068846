top-grt-11: the route stage's repairs, and the clock after the global route
============================================================================

top-grt-10 left the top's global route stage without a run through its repairs: 10k stopped in the legalization after
them, and the widened legalization window of commit 7a2b2e3 had not yet been tried. This run took the flow's stage
(``do-5_1_grt``) on top-grt-10l's clock tree database (the flow of commit 82e6278 built afresh) and read the timing and
the clock arrivals that the route gives. The first route is the same in every part below: 123 of overflow after 30
iterations (M6 109, M7 14), 979,628 um, in 55 to 61 minutes.

Runs
----

=====  ==============================================================  ==================================================
Run    What ran                                                        Result
=====  ==============================================================  ==================================================
11a    the stage of commit 7a2b2e3 (wider legalization) at 12 threads  stopped in the repair after 95 minutes: 985
                                                                       buffers at 11,000 of 25,224 nets
11b    the stage of commit 4635e94 (one rip-up pass per incremental    the first try stopped right after the route on a
       route after the first route), same database, 12 threads         name that the flow's procedure kept local; fixed
                                                                       in that commit. Its second try was still in the
                                                                       repair when these records were written (305
                                                                       buffers at 6,000 nets after 13 minutes)
11c    probe: the rest of the stage resumed from the database that     repair, legalization, timing repair and the
       11b's first try wrote when it stopped, with the route read      incremental routes ran through; the probe then
       back from its guides                                            stopped at the stage's last parasitics estimate
                                                                       (EST-0005), which the resumed session had no
                                                                       routes for
=====  ==============================================================  ==================================================

11b's second try was stopped with the session that ran it, still in the repair after the route (985 buffers at 11,000
of 25,224 nets). The stage has since been split in two (top-grt-12).

The repair's run time
---------------------

The flow's repair after the route (``repair_design`` on global route parasitics) took about 6 s for each buffer in 11a:
500 buffers in its first 40 minutes, 268 more in the next 27. Its stack, read three times with gdb, stood each time in
``FastRouteCore::mazeRouteMSMD`` or ``getOverflow2Dmaze`` under ``GlobalRouter::updateDirtyRoutes``, called from
``EstimateParasitics::ensureWireParasitic`` in ``RepairDesign::makeRepeater``: each new buffer's nets are routed at
once, and the router then runs its rip-up and reroute passes over the whole design while any overflow is left, up to
the count of the last ``global_route`` call (30 after the first route, the command's default of 50 on each incremental
call). Those passes cannot clear what the first route's 30 passes left. The pre script now sets one pass after the first
route and on each incremental route (``flow/scripts/top_global_route_pre.tcl``). In 11b this halved the time for each
buffer, to about 3 s: the overflow count over the whole grid (``check2DEdgesUsage``) still runs for each buffer. At the
1,460 buffers of the repair and the 1,772 of the hold repair (11c), the stage still needs about 2.5 hours after its
route. 11c's repair took 497 s for its 1,460 buffers, but its router started from the guides in the database, not from
its own state after the route, so its speed is not the flow's.

Timing after the route's repairs (11c)
--------------------------------------

==============================  ==========================================================================
Step                            Result (slow corner for setup, fast for hold, global route parasitics)
==============================  ==========================================================================
repair of the design            1,230 slew and 2 capacitance violations; 1,460 buffers on 1,216 nets, 30
                                cells resized; legalization moved cells at most 24.8 um, none failed
setup before timing repair      -460.7 ps worst, 313 endpoints (u_distributor/close_pending)
setup after timing repair       -207.0 ps worst, TNS -14.27 ns, 20 endpoints; 98 buffers, 623 cells resized
                                (475 of them to a faster Vt), 15 cloned
hold                            1,158 endpoints at first (worst -103.7 ps, a scan input of u_return_west);
                                1,772 hold buffers, then +8.0 ps
legalization after it           23,895 cells, at most 37.1 um moved, none failed
==============================  ==========================================================================

With the route's parasitics the top misses setup by about 200 ps, where the clock tree stage's own estimate showed a
worst of -109 ps in 10l. The worst path before the repair shows the cause: it is launched at u_return_west at 727.5 ps
and captured at u_distributor at 532.3 ps.

Clock arrivals: the clock tree stage's estimate against the route
-----------------------------------------------------------------

core_clk arrivals at the slow corner on the database of the route (before its repairs), read with the estimate that
the clock tree stage balances against (placement parasitics, clock wires as M5) and with the global route's parasitics:

==============================  =======================  =======================
Pins                            clock tree estimate      global route
==============================  =======================  =======================
slice clock pins, column 0      262.7 ps                 312.5 to 313.0 ps
slice clock pins, column 1      262.2 to 262.3 ps        298.1 to 298.3 ps
slice clock pins, column 2      260.8 ps                 267.8 to 268.1 ps
slice clock pins, column 3      259.5 ps                 260.2 to 260.3 ps
top registers (4,697)           523.9 to 598.2 ps        546.7 to 732.9 ps
u_return_west (48)              568.1 to 571.7 ps        637.2 to 727.6 ps
u_distributor (1,553)           523.9 to 593.9 ps        583.5 to 732.9 ps
u_east_port (274)               556.4 to 595.4 ps        546.7 to 599.7 ps
==============================  =======================  =======================

The slice pins, balanced within 3.2 ps by the estimate, spread over 52.8 ps after the route (the budget between the
eight slice clock pins is about 30 ps), and the top's registers over 186 ps instead of 74 ps. The eastern columns keep
their estimate; the western ones, whose clock nets pass the spine of column 0, lose up to 50 ps at the slice pins and up
to 156 ps at the top's registers. On the path to slice 0 the trunk net ``core_clk_spine_0_0`` (to columns 0 and 1)
carries 41.0 fF after the route against 26.9 fF in the estimate, and its buffer's stage takes 98.3 ps instead of
74.6 ps; its route guides run 132 um on M6 and 93 um on M7, against 129 um and 35 um for ``core_clk_spine_0_1`` (to
columns 2 and 3) with the same half-perimeter (130 um). The clock nets above the leaves may use only M6 and M7, and the
spine of column 0 is where those layers overflow, so the router takes them around. The clock estimate with the trunk
layers' own values (M6 and M7) would put every arrival earlier (slice pins 217.5 to 220.3 ps), not later, so the
estimate's layer is not what separates them; the route's detours are.

What the run shows
------------------

* The stage's repairs now run through (11c), with the wider legalization: no cell is left without a site.
* With the route's parasitics the top fails setup by about 200 ps after its repairs, and its clock is no longer
  balanced: the balance of the clock tree stage holds only where the route follows the estimate. The top's clock balance
  has to be made against the routed trunk (its nets routed before the rest, or its delays tuned again on the global
  route's parasitics), and the demand on M6 and M7 in the spine of column 0 is the cause of both the overflow and the
  clock detours.
* The hold repair after the route more than doubles the hold buffers (1,772 after the 896 of the clock tree stage),
  most of them for the same spread of arrivals.
* The repair after the route buffers 1,216 nets that the placement's estimate (signal wires on M6) timed within the
  slew limit: the router lays them lower.

None of this is a sign-off figure; the top has not yet been detail-routed on the current plan.
