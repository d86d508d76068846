slice-signoff-3: the slice rebuilt with spread pins, on the frozen RTL
======================================================================

The slice was rebuilt from its frozen RTL with the flow of commit 2c1b85d: the outline fixed at its frozen size (117.936 x
183.072 um, 53.2% at the floorplan), the patch pins spread over the middle of the pin edge for the top's wire plan, scan
chains ordered by clock net with a buffer at each scan output, and long clock leaves split (slice-cts-4: 13 leaves, 27
buffers, 3,156 hold buffers). Global routing had no overflow (M3 at 62%), detailed routing ended with 0 violations and
517,059 vias, and the hold ECO made 20 Vt swaps (hold 0.8 to 5.6 ps at FF, setup +17.5 ps at SS in our own timing).

The whole ``signoff run`` ends ``SIGNOFF FAIL grd_slice (not signed off): 24 passed; failed: gatesim, electrical, record;
open: ir, clocks``. The record failure was the new figures missing from runs/signoff.csv, and the other two failures had no
pending row yet. With the rows in signoff/pending, a second run with ``--record`` wrote the figures and ends ``SIGNOFF OPEN
grd_slice (not signed off): 24 passed; open: gatesim, ir, clocks, electrical``. Against slice-signoff-2:

=====================  =====================================  =====================================
Check                  slice-signoff-2                        slice-signoff-3
=====================  =====================================  =====================================
slack                  +25.8 / +1.9 ps                        +17.5 / +5.6 ps
clocks (slew at TT)    153.0 ps, 53 pins over 60              81.7 ps, 19 pins over 60
electrical             scan outputs without a buffer          one pin 0.3219 ns against 0.32 ns
ir (VSS / VDD)         0.98% / 0.85%                          1.16% / 0.75%
mutants                29 of 30, 19 of 20                     30 of 30, 19 of 20
gatesim                22 of 22                               20 of 22
power                  47.5 mW                                47.5 mW
=====================  =====================================  =====================================

The two gate-level misses are ``reset_core`` from random starts seed1 and seed3, which stop at 5 ns on the distributor's
credit assertion. The bench now powers up with the register reset alone while the core runs unreset. The checks' arming
flag is set by the first low on each module's reset input, and the reset pipeline flops between the synchronizer and the
modules have no reset, so a random low there arms the checks on a random state before the first real core reset. The RTL
runs pass. The slew pin is the D input of a tap-pipeline register; the ECO repairs hold only. The remaining clock slew sits on
the gated sorter and gridder branches that the slice's own trunk (slice-cts-5, in the flow since) balances and shortens.
The drop at VSS is worst at the south edge next to the pins (8.13 mV at x = 113.9 um).

The rule report on this database passes every rule, trunk layers at 90.4% (89.6% in slice-route-2).
