top-grt-14: the top's core_clk by place
=======================================

Placed at 30% (top-grt-13d and 13f), the top's registers arrived over 218 to 245 ps on the route, while the budget gives
them 20 ps against the slices' mean arrival. The clock tuning on the route can add delay before an early pin but cannot
make a late tree earlier. This run reads why the late trees were late and feeds them early by construction. It starts
from 13f's placement (commit d73d562), so only the clock tree stage and the route stage ran again.

The cause
---------

The latest leaves in 13f were the distributor's FIFO entries and two band stages (``clock_leaf_49`` and ``_50``, which
also belong to an entry) in the channel east of column 0. Each of the 16 entries has one clock gate, and its registers
cover the spine of column 0, the west margin and the channel, about 130 x 240 um. The placer put the gates in the
channel at x = 127 to 131 um, so the pre script hung them on a channel feed at (130, 261) driven from column 0's tap at
x = 63 um, although the spine split for that channel stands at its foot (x = 128.5 um). The tree builder then moved
every gate to the centre of its registers, at about (66, 191), since the top did not hold its gates. The clock thus ran
65 um west from the split, 133 um up to the feed and 132 um back, through seven buffers after the split, and each entry's
gated clock was then one net of about 380 um (309 um on M5, 193 um on M6 and 108 um on M7 on the route) from one
BUFx12f. On the clock tree stage's estimate that one net spread its leaf inputs from 535 ps in the spine to 668 ps in
the channel, and on the route to 725 ps. ``u_record_west`` and the gates of the feed ``gates_2`` had the same shape: one
gate for registers over two or three columns.

The change
----------

``top_clock_tree_pre.tcl`` now sorts every core_clk clock pin of the top by place: a pin in the spine belongs to its
nearest column, any other to the channel or margin strip north or south of the spine, cut into groups of at most 80 um.

* Each clock gate is copied for every further place or group of its registers (38 gates become 164, seven for each
  distributor entry). The copies share the original's clock, enable and test enable. Each gate stands at the centre of
  its registers, is legalized and held FIRM, so the tree builder leaves it there.
* Each group has a feed for plain registers and one for gates. The feeds of a spine column or of a strip hang on one
  BUFx16f drive at the nearest trunk point, which for a channel is the spine split at its foot, one stage above the
  column taps.
* ``top_clock_tree_post.tcl`` and ``top_clock_balance.tcl`` first give each drive the delay that its earliest feed
  needs, so that paths between the feeds of one strip share it, and then the rest at each feed and gate. The route
  stage can also take delay back off a drive.

A first version without the drives (each channel feed on its column tap) needed 479 delay cells and left 15 internal
setup misses from one ``u_distributor/read_pointer`` flop at the clock tree stage, and was not routed.

Results
-------

14a is 13f's placement with the change. Arrivals are at the slow corner without derates unless marked. Spreads on the
route were read from the route stage's database by an arrival probe; the route stage's own log prints them with
derates (13f: registers 610.5 to 839.4 ps, 14a: 578.6 to 629.0 ps).

=============================================  ==============================  ==============================
Figure                                         13f                             14a
=============================================  ==============================  ==============================
Top registers, clock tree stage estimate       508.5 to 719.0 ps (210.5)       542.5 to 582.1 ps (39.6)
Top registers, on the route after repairs      581.4 to 799.5 ps (218.1)       551.0 to 599.1 ps (48.1)
Registers within 20 ps of the target, route    1,988 of 4,697                  4,184 of 4,697 (513 late)
Slice clock pins, route                        319.5 to 328.9 ps               263.6 to 271.1 ps
Clock slew at sinks, route (SS)                123.0 ps, 364 pins over 55      82.9 ps, 7 pins over 55
Delay cells on the clock                       136                             322
Hold buffers, clock tree stage / route stage   1,883 / 1,728                   497 / 58
Worst internal setup, flow's mode              -131.0 ps (72 endpoints)        -72.8 ps (24 endpoints)
Worst setup, flow's mode (scan_out[14])        -249.5 ps, TNS -3.93 ns         -278.6 ps, TNS -2.61 ns
Hold after repairs                             +7.7 ps                         +5.0 ps
Global route overflow, wirelength              0, 997,441 um                   0, 992,640 um
Instances                                      41,704                          39,076
=============================================  ==============================  ==============================

Insertion is shorter: the slice pins arrive 58 ps earlier and the top's registers' mean 97 ps earlier. 22 of the 24
internal misses in the flow's mode start at ``u_distributor/read_pointer[0]`` (the read multiplexers' fanout, 70 of 72 in
13f), the other two run from ``u_return_west`` to ``close_pending``. The scan output ports look worse because the flow's
port budgets count from the registers' mean arrival, which now lies about on the slices' insertion instead of 40 ps
after it; the functional mode gives those ports ten periods and the shift mode a 10 ns clock.

What was not checked
--------------------

* The gate copies are new cells without a partner of their name in the RTL. Sign-off's equivalence and RTL comparison
  have not been run on a netlist with them.
* Both incremental routes of the repair step end with a congestion warning (one in 13f); how much was not measured.
* Clock slew at the TT corner was not measured. At the slow corner seven leaves of ``u_record_west`` reach 56 to 83 ps,
  and some drive nets reach 86 to 110 ps at the feed inputs.
* After the run three edits were made to the pre script that do not change what it builds (an unused procedure taken
  out, a sort written more simply, a comment). Run on 13f's placement, the edited script builds the same trunk, feeds
  and gates; the route stage's database is the one from before the edits.
* The detailed route of 14a is top-route-9, recorded with its result.
