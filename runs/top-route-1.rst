top-place-2 to top-grt-1: the top on the slice's clock-tree views
=================================================================

To find the top's problems before the slice was routed, the top was built on views of the slice written from its clock-tree
database (``SLICE_ABSTRACT_DB=.../4_cts.odb``). The block is now 515.8 x 386.3 um (ratio 1.335), and placement met setup with
ideal clocks.

**top-cts-1.** The first views came from a session with ideal clocks. Their output arcs then left out the slice's own clock
insertion (127 ps for ``rb_rdata[0]`` at SS, where 478 ps is right), while the tree builder still read the insertion from
the views' clock-tree-path values and delayed the top's leaves to match. Every path from a slice output into a top flop then
looked 200 to 350 ps early, and hold repair stopped at the resizer's buffer limit::

        final |       0 |    6596 |            0 |    +0.3% | -186.609 | -133097.516 | gen_bus_column[1].u_answer_column/data_out[56]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

The views are now written with propagated clocks once the slice has a tree.

**top-cts-2.** With right views the worst hold misses moved to scan paths (Q to SI) between flops on the gated and the free
branches, which the tree left about 140 ps apart at FF (``u_distributor/gen_entry[15].stored[46]`` at 394 ps and
``u_west_port/west_data[44]`` at 534 ps). Repair stopped at the buffer limit again, at -78.6 ps. Setup also failed on
``scan_en`` into the ``reg_clk`` flops: the core-to-register bound of 941 ps covered that fan-out too, less its 430 ps input
delay. The flow-mode SDC now gives ``scan_en`` and ``test_mode`` ten core periods into ``reg_clk`` as well, and the top's repair
may add buffers up to 60% of its instances.

**top-cts-3.** Hold was repaired (+7.0 ps with an 8 ps margin) with 8,994 buffers. Setup left 11 endpoints, the worst at
-99.8 ps on the slices' ``scan_in`` pins, which the views time at the functional period.

**top-grt-1.** Global routing did not converge. After 18 of its 30 extra passes the congestion report still held about
20,000 markers, 19,300 of them over the slices, most within a few microns of their pin edges, and all with no capacity left
in either direction::

    violation type: Vertical congestion
        srcs: net:column_rdata\[230\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (160.7400, 204.6300) - (161.3100, 205.2000) on Layer -

Over a slice the top has only M6 on its reserved tracks (horizontal) and M7 (vertical). The horizontal case is explained: the
slice's M6 obstruction starts 0.032 um from each reserved wire, exactly the M6 spacing, so the global router may count the
reserved tracks as blocked. The vertical case is not explained yet, since M7 is free over the slices but for the top's own
power wires (two tracks in forty). The run was stopped, and the top was not detail-routed in this pass. The top's global
route stays open (review row P4).
