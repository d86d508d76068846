slice-eco-1: sign-off timing of the routed slice and its hold ECO
=================================================================

The sign-off command's timing checks ran on slice-route-2's database first
(``signoff run signoff/grd_slice.toml --only timing``, parasitics extracted by the command)::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.006774 ns (at least 0), u_gridder/u_buffers/fill_pointer$_SDFFE_PN0P_/QN to
            u_gridder/u_schedule/entry_buffer$_DFF_P_/D; 3 of 17137 endpoints miss, by 0.01143 ns in all
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 153.02 ps (at most 60), u_gridder/u_schedule/entry_buffer$_DFF_P_/CLK; 53 of 8028 pins over
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
    PASS  parasitics, corners, constrained, exceptions, sdc
    figures: setup_slack_ns=0.025831 hold_slack_ns=-0.006774

These figures replace the ones of our own first check in slice-route-2, whose session had timed the database without
parasitics.

Three faults, with three causes:

* Hold misses by 6.8 ps at FF on three endpoints. The capture clock of ``u_gridder/u_schedule/entry_buffer`` comes 48 ps
  late through one long leaf wire.
* That leaf, ``clkbuf_2_3_0_u_gridder/u_schedule/entry_clk``, is a BUFx8 driving 18 flops spread over 10 x 129 um, and
  gives the 153 ps slew. The tree builder gave the gated schedule clock only two levels, and the sink clustering never
  reached it. A trial tree with ``CTS_CLUSTER_DIAMETER = 20`` and ``CTS_CLUSTER_SIZE = 16`` left this leaf exactly as it was.
  The fix needs a new tree and a new route, and is not made.
* The scan outputs are driven by the chains' last flops, since the chains are stitched after the flow buffered the ports.
  ``flow/scripts/scan_port_buffers.tcl`` now adds a buffer at each scan output; the top runs it after stitching. In the
  slice it needs a new placement and route, and is not made either.

First attempt: buffers on the routed database
---------------------------------------------

``repair_timing -hold`` with a 12 ps margin inserted 343 buffers, whose 1,922 changed nets had their wires removed before
``global_route -end_incremental`` and ``detailed_route``. The router then routed every net of the block again from the new
guides, and the first pass stood at 908,724 violations when it was 60% through after 36 minutes on 4 threads, so it was
stopped. On this block a buffer ECO costs a full detailed route of about two hours (slice-route-2).

Second attempt: threshold-voltage swaps
---------------------------------------

``flow/scripts/slice_eco.tcl`` swaps each cell on a path under a 5 ps hold margin at FF for its slower twin (RVT for LVT,
LVT for SLVT), the launching flop included, where setup through the cell has 30 ps or more at SS (a 10 ps margin and 20 ps
for the swap). The twins share footprint and pins, so no wire changes. One round swapped 11 flops and one buffer to RVT::

    Before ECO: hold fast -6.8 ps, setup slow 25.8 ps, hold TNS -11.4 ps
    ECO round 1: 11 endpoints under the hold margin, 12 swaps
    After round 1: hold fast 1.9 ps, setup slow 25.8 ps, hold TNS 0.0 ps
    ECO round 2: 2 endpoints under the hold margin, 0 swaps

The two endpoints left under the margin have only RVT cells on their paths. The ECO's first version extracted the
parasitics itself and then wrote the database, which lost the router's patches (89,604 small M2 and M3 rectangles in the
DEF fell to 464), and sign-off LVS found seven of the database's shapes missing from the GDS. It now reads the final
report's SPEF and leaves the wires untouched.

Whole sign-off run on the ECO database
--------------------------------------

``signoff run signoff/grd_slice.toml -j 4 --record`` then ran every check on the ECO database and its GDS (44 minutes)::

    PASS  lock, placement, design, size, structure, equiv, grid, crossings, lvs, parasitics, slack, corners, macros, bench,
          routing, power, exceptions, constrained, sdc, coverage, drc, rtl, mutants
    FAIL  electrical   fail port_buffers: scan_out[0], scan_out[1]
    FAIL  clocks       fail slew/func/TT: 153.02 ps (at most 60); 53 of 8028 pins over
    FAIL  ir           fail drop/VSS: 0.984 % (at most 0.5); fail drop/VDD: 0.85186 % (at most 0.5)
    FAIL  gatesim      0 of 22 items passed: grd_distributor.sv:248: Assertion failed in
                       grd_tb.dut.u_distributor.credits_bounded, at time 0, from every start
    figures: setup_slack_ns=0.025831 hold_slack_ns=0.001889 power_mw=47.522 wire_length_um=3.1292e+05
    SIGNOFF FAIL grd_slice (not signed off): 23 passed; failed: gatesim, ir, clocks, electrical

The static drop is measured against the slice's 0.5% share of the 2.5% limit; the worst points lie at clock leaf buffers in
the middle of the slice. Gate-level simulation fails in the top's RTL around the slice netlist, at time 0: the
distributor's checks are armed by its synchronized reset, and a random or all-ones start shows that reset released before
the first clock edge clears it. The check fires before any reset has been applied, so the netlists are not yet simulated
through the bench. The fix belongs in the RTL's assertions and comes before RTL freeze. The run's figures are the first
rows of runs/signoff.csv.
