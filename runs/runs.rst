Runs
====

Every run of the flow that decided something, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with scan flops,
clock gates, 5% derate and 28 ps of setup uncertainty, from the flow's report after detailed placement with ideal clocks. Hold
is at the fast corner before the clock tree. Overflow is from a trial global route. The top is placed with the slice's abstract from slice-place-4.

================  ==========  =============  =========  ===========  =========  ========  ===  ===================================
Run               RTL         Stage reached  WNS (ps)   TNS (ns)     Hold (ps)  Overflow  DRC  Size
================  ==========  =============  =========  ===========  =========  ========  ===  ===================================
slice-synth-1     41a367e     synthesis      --         --           --         --        --   58,777 cells, 7,640 um2 + SRAM, 8 phases
slice-place-1     41a367e     placement      -169.6     -25.0        --         --        --   outline 98.9 x 238.8 um
slice-place-2     working     placement      -260.5     -19.0        -12.4      --        --   53,605 cells, SLVT 24.1%, 53.4%
slice-place-3     working     placement      -235.8     -12.8        --         --        --   8 phases
slice-place-4     b146301     placement      -302.0     -18.6        --         --        --   4 phases, outline 98.9 x 217.6 um
slice-place-5     b146301     placement      -265.8     -14.5        -12.6      0         --   46,566 cells, 52.7%
slice-place-6     f7ec492     placement      +26.9      0.0          -12.8      0         --   46,478 cells, 52.6%, SLVT 0%
top-place-1       d0154d4     placement      0.0        0.0          -6.0       --        --   34,194 cells, 439.8 x 454.8 um
================  ==========  =============  =========  ===========  =========  ========  ===  ===================================

"working" marks runs on RTL between two commits, while the tiler was being re-pipelined. DRC is empty because nothing has been
detail-routed. Records of the runs that decided something: slice-synth-1 (size and phase count), slice-place-4 (sorter
timing) and top-place-1 (first top placement). Runs 1 to 3 had SLVT in synthesis (23 to 29.5% of cells, over the 28%
limit in run 3); from run 4 synthesis maps without SLVT and only timing repair may use it. Run 1 also put a flow-only
multicycle on ``scan_en`` and ``test_mode``, which drove 561 scan-enable endpoints at 941 ps; sign-off holds both constant in
each mode. Run 6 places the sorter fix: no endpoint fails, and the worst paths (+26.9 ps) run from the tiler's tile output to
the sorter's free list and from the input FIFO's read pointer into the tiler's first multiply stage.
