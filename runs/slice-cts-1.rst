slice-cts-1 and slice-route-1: first clock tree, stopped in detailed routing
============================================================================

The first clock tree of the slice used the stock tree builder with BUFx12f, BUFx8 and BUFx4 (LVT), clock wires estimated on
M5, and the SRAM clock pins held off the tree and hung on the nearest leaf afterwards. Timing repair then read the SDC again
with the tree built. The builder split ``core_clk`` in two::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 200 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 972 sinks.

The 200 "macro" sinks are the clock gates, each with its own subtree behind it. Measured at the slow corner with placement
parasitics, the flops' clock arrival spread from 357 to 447 ps (1st to 99th percentile 360 to 445 ps), the written bits of
the patch buffers and the kernel tables last, behind their gates. The clock gates themselves are clocked 150 to 200 ps before
the flops, so their enables were the worst setup paths after the tree (-196 ps before repair). Nearest-leaf placement put
five SRAMs on leaves of the gate tree, about 150 ps early.

Repair closed setup (+9.3 ps) and hold (+12.3 ps, with a 15 ps margin), but it took 8,550 hold buffers, most of them on the
scan paths (Q to SI of the next flop), which the flow times with ``scan_en`` free::

    [INFO RSZ-0046] Found 5644 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8550 hold buffers.

Global routing (slice-grt-1) had no overflow (M2 38%, M3 56% used) and ended at +10.0 ps setup and +15.0 ps hold after its
repair. Detailed routing (slice-route-1) left 14,570 violations after its first pass, 9,000 of them on M2 (end-of-line
keep-outs, shorts and rechecks at pin access), and its first optimization pass was a fifth done after ten minutes. It was
stopped because the rule report then showed that the database had the stock M6 tracks: the platform's config.mk sets
MAKE_TRACKS with a plain assignment and overwrote ours, so the reserved tracks were routable. The floorplan check now reads the
M6 track grid, and on this database it gave::

    FAIL reserved_tracks: 573 M6 tracks on reserved positions, 2288 free

Changes for slice-route-2: MAKE_TRACKS on make's command line, SRAM clocks on leaves of the ungated register tree only, a hold
margin of 8 ps (the flat hierarchy costs 4 to 6 ps more), and global-route adjustments of 0.50 on M2 and 0.35 on M3 set
before global routing, so the detailed router has room for pin access. The skew between gated and free branches was not
addressed in this pass and stays open.
