top-grt-12: the route stage in two steps, port buffers at their ports, and the first detailed pass
===================================================================================================

top-grt-11 left the top's global route stage at about 2.5 hours of repairs after its 1-hour route, with the clock
balanced only by the clock tree stage's estimate. These runs split the stage in two (commit 332155f): the flow's stage
routes without its repairs and keeps its database (``make top-grt-route``), and ``flow/scripts/top_grt_repair.tcl``
reads that database in a session of its own, tunes the clock delays again on the route's parasitics
(``flow/scripts/top_clock_balance.tcl``), runs the stage's repairs and checks that every net has route guides
(``make top-grt``). Then the first detailed routing pass on the current plan was read.

Runs
----

=====  ==============================================================  ==================================================
Run    What ran                                                        Result
=====  ==============================================================  ==================================================
12a    the route step of commit 332155f (without its antenna           route as in 11b (123 of overflow, 979,628 um) in
       setting) on top-grt-10l's clock tree, 8 threads                 47 minutes; the stage then stopped at its last
                                                                       parasitics estimate (EST-0005), after the antenna
                                                                       repair, which found nothing
12b    the repair step of commit 332155f (before the leaf tuning) on   ran through in 20 minutes: setup -255.0 ps, hold
       11b's route (the same route as 12a's)                           +5.3 ps (global route parasitics)
12c    commit 0a2b28a from placement: one-input cells that drive an    route with no overflow (972,158 um, 48 minutes);
       output port go to their port; then the route step and the       repair step 23.5 minutes: setup -275.6 ps, hold
       repair step with the leaf tuning, 4 threads                     +7.0 ps
12d    the repair step of commit 0a2b28a (leaf tuning) on 11b's route  setup -249.4 ps, hold -1.9 ps after the last
                                                                       legalization
12e    probe: 12c's route, the repair step of commit 81f8fac with      1,058 hold buffers put in (1,460 cells named as
       setup and hold repaired apart and the kit's delay cells         hold buffers, 524 of them HB4xp67, against 1,758
       (HB1xp67 to HB4xp67) allowed for hold                           BUFx2 in 12c), but 465 still on the record inputs
                                                                       at the west end (468 in 12c); hold +8.1 ps, setup
                                                                       -275.5 ps; not kept
=====  ==============================================================  ==================================================

The antenna repair of the flow's stage can only report in this kit, which has no antenna diode cell; in 12a it found no
violation and the stage then had no route left for its last estimate, so the route step now leaves it out
(``SKIP_ANTENNA_REPAIR``), and detailed routing checks antennas again. Thread count does not change the route: 12a at 8
threads and 11b at 12 gave the same overflow, layers and wire length.

The repair step
---------------

The repairs that took the flow's own stage about 3 s a buffer (top-grt-11) took 20 to 24 minutes here: pin access 2
minutes, the clock tuning 2 to 3, ``repair_design`` 3 to 6.5, ``repair_timing`` 10 to 12, two legalizations and two
incremental routes 3 to 4. How far the router, started from the guides, weighs the changed nets against the usage of the
others was not examined; detailed routing shows what it left. Every net with a driver and a load had route guides at the
end (28,439 in 12b, 28,280 in 12c).

Clock arrivals at the slow corner (ps, without derates; min, mean and max), read by the repair step on the route's
parasitics:

==============================  =======================  =======================  =======================
Pins                            12b before tuning        12b after tuning         12c after tuning
==============================  =======================  =======================  =======================
slice clock pins (8)            247.8 / 271.2 / 298.1    272.8 / 287.2 / 295.7    304.3 / 312.5 / 317.1
top registers (4,697)           520.7 / 614.5 / 698.0    530.6 / 619.8 / 709.0    550.7 / 636.5 / 736.7
==============================  =======================  =======================  =======================

Delay before the column buffers brings the slice clock pins from 50.3 to 22.9 ps apart (12b) and from 40.3 to 12.8 ps
(12c), within the 30 ps budget. The top's registers are not brought together: the tuning moves the mean below each feed,
gate and leaf buffer, and can only add delay or take off delay cells that stand before a pin. The spread lies inside the
trees: on 12b's database after its repairs, the 1,901 registers below ``core_clk_gates_1`` arrive from 596.8 to 683.1 ps
(the distributor's 1,260 at 635.2 to 671.1 ps, gen_node[0]'s 256 at 641.4 to 683.1 ps) and those on ``core_clk_flops_0``
from 524.7 to 578.5 ps (the west port's 83 at 524.8 to 574.3 ps), against a target of about 582 ps. Tuning the leaf
buffers too (12d: 37 leaves) moved the earliest register by 2.3 ps.

Timing after the repair step (global route parasitics, derated, slow corner for setup and fast for hold):

==============================  ==========================  ==========================
Item                            12b                         12c
==============================  ==========================  ==========================
setup before timing repair      -356.4 ps, 296 endpoints    -450.9 ps, 280 endpoints
setup after the step            -255.0 ps, TNS -2.41 ns     -275.6 ps, TNS -2.15 ns
hold after the step             +5.3 ps                     +7.0 ps
repair buffers (design)         1,460 on 1,216 nets         1,478 on 1,226 nets
hold buffers                    1,944                       1,702
==============================  ==========================  ==========================

In 12c the scan ports are most of what fails: of the 25 worst endpoints, all failing, 14 are ``scan_out`` ports
(``scan_out[6]`` -275.6 ps, ``scan_out[14]`` -272.7 ps) and four are slice scan inputs (to -59.2 ps); the worst
functional path is ``u_distributor/close_pending`` at -78.5 ps, and the next ones lie within -15 ps. The scan output of
slice 3 leaves the slice 704 ps after its clock pin (the slice's chain ends at its far corner, a weakness that the
README lists), and its three repeaters and the port buffer to the north port add 398 ps, while the port budget ends 483
ps after the mean clock arrival (941 ps less 430 ps outside and 28 ps of uncertainty). In 12b the port buffer of
``scan_out[6]`` stood beside the slice's pin, 430 um from its port, and drove the wire alone (345 ps of wire, 1,038 ps
of slew at the port, which no repair sees, since a port has no slew limit); 12c puts every one-input cell that drives an
output port at its port (327 cells), and the repair then buffered the wire. The clock tree stage of 12c read -218.6 ps
where 10l read -109.2 ps, since its estimate sees that wire unbuffered; the route step's repair buffers it.

The global route without overflow (12c)
---------------------------------------

With the port buffers at their ports the flow's route ends with no overflow on any layer (M6 11.52% and M7 15.96% used),
the first fresh build of the flow to do so. The top's global route has swung from 0 to 463 with small changes of its
clock tree before (top-grt-10), so one run does not show that the miss is closed; the next fresh builds will.

Detailed routing: the first pass (top-route-4)
----------------------------------------------

12b's database went to detailed routing (the flow's ``do-5_2_route`` with the slices' M5 and M6 obstruction added back,
8 threads). After its first pass (37 minutes) the router counted 929,205 violations; its second pass was at 700,318 when
30% done, about 12 minutes later, and that run was stopped. A run ending after the first pass
(``DETAILED_ROUTE_END_ITERATION=0``, 10 threads, 32 minutes, the same count) wrote the violation report, which lists
67,372 markers:

==============================  ========  ======================================================================
Where                           Markers   What
==============================  ========  ======================================================================
x < 20 um, y = 140 to 240 um    45,450    the west margin (4 um), the west ends of slices 0 and 4 and of the
                                          spine: the west port's 97 pins (M4, 0.384 um pitch, 37 um tall around
                                          the 11.8 um spine), its registers, the distributor's west end, and
                                          636 hold buffers (12c)
the rest                        21,922    spread, most near the spine of columns 0 and 1 and at x = 240 um
==============================  ========  ======================================================================

Of the 636 hold buffers within that window in 12c, 468 stand on the record inputs before the west port's registers
(about 5.5 a bit), 57 between the west port and the distributor, and the rest on the distributor's own paths; 12e shows
that the kit's delay cells do not take those 468 away.

By type: V6 cut shorts 7,716, M6 spacing 5,503, V6 cut spacing 4,503, M6 shorts 3,376, M6 end-of-line keep-out 3,230,
V5 cut spacing 3,177, M3 shorts 2,623, and below 2,600 each of the rest; nearly all are between signal nets, 1,103 and
1,022 involve slices 0 and 4, 1,053 and 879 the supplies.

Detailed routing of 12c (top-route-5)
-------------------------------------

``make top-route`` on 12c's route (commit 0a2b28a, 8 threads) counted 129,060 violations after its first pass (about 30
minutes), then 49,973, 48,311, 43,865, 42,482 and 42,055 after passes 2 to 6, about 20 to 35 minutes each. The report
after the sixth pass lists 29,669 markers: 23,184 (78%) lie in the spine of column 0 and beside it between x = 0 and 60
um and y = 180 and 200 um, 11,726 within 20 um of the west edge between y = 140 and 240 um, and 3,715 at the foot of the
middle channel (x = 240 to 260 um, y = 200 to 240 um), where the north pins' nets come down to the spine. By type: M4
end-of-line keep-out 3,317, M2 shorts 2,733, M6 shorts 2,479, M2 end-of-line keep-out 2,464, M4 shorts 2,175, and below
2,000 each of the rest. The route without overflow takes the first pass from 929,205 to 129,060, but the spine of column
0 does not clear: the run was stopped with its session in the seventh pass, at 41,931 when 30% done.

What the runs show
------------------

* The route stage in two steps runs its repairs in about 20 minutes instead of about 2.5 hours, and the slice clock pins
  come within the 30 ps budget on the route's parasitics. The top's registers still spread over about 180 ps on the
  route, inside the trees below the feeds and gates, which a tuning of delays cannot close.
* Port buffers at their ports take the global route to no overflow (12c) and buffer the slices' scan outputs, whose own
  clock-to-output inside the slice (704 ps) still leaves the top's scan ports about 270 ps short; a register for each
  slice chain near its slice, or scan ports timed in the shift mode alone, are the choices, and neither is made yet.
* The first detailed pass is far from clean, and two thirds of its markers lie at the west end, where the west port's
  pins, registers and hold buffers meet the narrow margin; detailed routing does not converge there in useful time.
* On 12c's route the detailed router stalls at about 42,000 violations after six passes, three quarters of them in the
  spine of column 0 west of x = 60 um: the demand there, not the global route's overflow, is what detailed routing
  cannot place. Fewer cells at the west end (the 468 hold buffers on the record inputs) and fewer nets through that
  spine come next.

None of this is a sign-off figure; the top has not been detail-routed clean on the current plan.
