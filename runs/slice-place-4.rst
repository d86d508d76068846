slice-place-4: sorter free list on the critical path
====================================================

With 4 kernel phases and the re-pipelined tiler, the placed slice missed setup by 302 ps on 97 endpoints. The report grouped
them by unit: 71 in the sorter's free list, 17 in the chunk reader, 4 in the sorter's closed-epoch counters and 5 in the tiler::

    Startpoint: u_sorter/u_reader/link_chunk[0]$_SDFFE_PN0P_
    Endpoint:   u_sorter/u_free/free_chunks[6]$_SDFF_PN1_
      u_sorter/place10447/Y (BUFx10_ASAP7_75t_L)     fanout 67
      ...
                            -302.0   slack (VIOLATED)

The reader's chunk register fed the 64-entry link table lookup, then the end-of-bucket test, the chunk release and the 64-bit
free map, all in one cycle, about 16 cells deep. The gridder side, with its multipliers and read-modify-write loops, met
timing.

The fix kept the sorter's interfaces. The reader now copies the current chunk's link entry into a register the cycle after the
chunk changes and reads only from that copy, which costs a bubble per chunk against a need of one entry per 32 cycles. A
released chunk returns to the free list one cycle later, which only makes the free-chunk hold stricter. The sorter's unit
testbench passed before and after on 12 seeds. The tiler's endpoints, which start in the slice input FIFO's read selection, also
passed in slice-place-6, with +28.6 ps.

=================  ==========  =====================
Figure             Before      After (slice-place-6)
=================  ==========  =====================
WNS                -302.0 ps   +26.9 ps
TNS                -18.6 ns    0
Failing endpoints  97          0
=================  ==========  =====================
