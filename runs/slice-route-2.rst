slice-route-2: the slice routed on its reserved tracks
======================================================

This pass ran from the floorplan with the fixes of slice-cts-1: the rule script's M6 tracks (one in five left out for the top),
SRAM clocks on leaves of the ungated register tree, an 8 ps hold margin, and global-route adjustments of 0.50 on M2 and 0.35
on M3. Every SRAM clock went onto a ``core_clk_regs`` leaf, 1 to 28 um from its driver.

The clock tree took 6,597 hold buffers (8,550 in slice-cts-1) and global routing 660 more, with no overflow (M2 49%, M3 62%,
M6 17% of the remaining tracks). Repair at global route ended at +10.2 ps setup and +8.0 ps hold, with its margins.

Detailed routing took 2 h 3 min on 10 threads and 22 passes, and ended clean::

    [INFO DRT-0199]   Number of violations = 13037.     first pass
    [INFO DRT-0199]   Number of violations = 1530.      second
    [INFO DRT-0199]   Number of violations = 956.
    [INFO DRT-0199]   Number of violations = 83.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Against slice-route-1 the first pass left 10% fewer violations (13,037 against 14,570), and the second pass fell to 1,530 where
slice-route-1's was a fifth done after ten minutes. Wire length is 312,918 um (M2 49,677, M3 133,053, M4 42,104, M5 62,567,
M6 25,515 um) with 532,158 vias.

The rule report on the routed database (``make rule-report`` on 5_route.odb):

===============  ============================================  ====================  ======
Rule             Figure                                        Limit                 Result
===============  ============================================  ====================  ======
utilization      59.7% (7,844 um2 of cells in 13,131 um2)      reported              --
slvt_share       1.2% (680 of 55,875 cells)                    at most 28%           pass
padding          0 of 1,415 padded cells too close             0                     pass
reserved_tracks  0 shapes on M6 reserved tracks                0                     pass
trunk_layers     89.6% of 9,222.6 um on 594 trunk nets         at least 90%          miss
===============  ============================================  ====================  ======

The trunk figure misses by 0.4 points. The global router gives the M5 and M6 range only to nets that drive clock buffers and
gates. Most of the rest is probably the drops from M5 down to the clock pins of the buffers and gates that a trunk drives,
which was not measured.

Timing of the routed database with the sign-off SDC in the functional mode (one session with both corners, a check of our
own before sign-off). Its figures below are wrong: the extracted parasitics did not reach the timer in that session, and the
same figures (+95.1 ps) come out of a session that reads no parasitics at all. The sign-off command's own timing of this
database, in slice-eco-1, gives +25.8 ps setup at SS and -6.8 ps hold at FF on three endpoints:

=========================  =========  ===========
Check                      Slack      TNS
=========================  =========  ===========
Setup, SS                  +95.1 ps   0
Hold, FF                   -33.6 ps   -4.95 ns
=========================  =========  ===========

With no parasitics, the worst hold endpoints were the bucket SRAMs' write-data pins (``u_sorter/g_bank[2].u_bank/u_ram/wd_in[35]``,
-33.6 ps at FF), where the SRAM's view asks for about 50 ps, then shift paths into SI pins and the sorter's bank address. The flow's own final report gave a static drop of 2.19% on VDD with its
default feed and activity; the sign-off ``ir`` check has not been run.

The sign-off command's layout checks then ran on the routed database and its GDS
(``signoff run signoff/grd_slice.toml --only placement,macros,grid,routing,antenna,drc,lvs``)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  macros       7 of 7 items passed, 131 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  routing      6 of 6 items passed, 574 s
    PASS  drc          3 of 3 items passed, 596 s

Its notes: the DRC deck ran on 46 of the die's 228 windows, 16,548 markers lie in 14 rules that stock blocks break too and are
not judged, and the SRAMs are black boxes taken as their LEF pins (ASAP7 has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins). The function, timing, power and IR checks were not run on it yet.
