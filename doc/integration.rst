GRD front end: integration notes
================================

The chip holds four GRD blocks, one per polarization product. Each is a hard block of eight identical slices in two rows of
four, with the top's own logic in the spine between the rows, in the channels and in the margins. Records enter on the west
edge, patches leave on the east edge, and the register port, clocks, resets and scan come in on the north edge. The ports,
formats, registers and reset rules are in the interface document, and the reasons behind the numbers are in the
specification.

The block is not signed off. The slice is routed and passes 28 sign-off checks, with one open on a fault of the command
(slice-signoff-7). The top on the current plan has a global route without overflow on every fresh build since
top-grt-12c, but its detailed routing has not yet ended clean (top-route-6: 4,299 violations after eleven passes); the only
routed top is a first pass on the earlier plan (top-route-3), with its spine's buses still in the spine and its
violations left in the layout.
Each figure below names the run it comes from. Where a figure has not been measured yet, the notes say so.

Outline and pins
----------------

The block is 515.8 x 386.3 um (top-place-2), long side west to east. Each slice is 117.9 x 183.1 um (slice-place-7). The
north row is placed R0 and the south row MX, so every slice's pin edge faces the 11.8 um spine. The channels between slice
columns are 12.0 um and the margins 4 um.

===========  =====  ==========  =========================================================================
Edge         Layer  Pin pitch   Pins
===========  =====  ==========  =========================================================================
West         M4     0.384 um    ``rec_valid``, ``rec_data``, ``rec_credit``, centred on the spine
East         M4     0.384 um    ``patch_valid``, ``patch_last``, ``patch_epoch_end``, ``patch_tile``,
                                ``patch_data``, centred on the spine
North        M5     0.144 um    Register port, ``reg_clk``, ``reg_rst_n``, ``core_clk``, ``core_rst_n``,
                                ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, centred over the middle
                                channel, with the clocks in the middle of the group
===========  =====  ==========  =========================================================================

The south edge has no pins. The block was built and checked in R0 only. A copy flipped north to south (MX) keeps its
reserved M7 tracks where they are, since they run north to south. A copy flipped east to west moves them to the mirror
positions, and whether those fall on the chip's M7 grid depends on the final width, which has not been checked.

Routing over the block
----------------------

The block routes signals on M1 to M7. M8 and M9 carry its power mesh and nothing else. One M7 track in five is left empty
for the chip. M7 runs north to south on a 0.064 um pitch, and the reserved tracks lie at x = 0.016 + 0.32 k um from the
block's west edge. The rule report finds no block shape on them on the first routed top (top-route-3). A chip net can
cross the block north to south on such a track, entering and leaving it outside the outline. It must be a minimum-width
wire, because the tracks on either side of it, 0.064 um away, carry the block's own signals and its M7 power wires.

Power
-----

The block's supply pins are its VDD and VSS straps on M9. The mesh has an M8 and an M9 strap of each net every 20 um each
way, 1.6 um wide, with the VDD and VSS straps 2.4 um apart. Minimum-width M7 wires on free tracks, one of each net every
2.56 um, join the mesh to the slices' M6 supply pins and to the top's straps in the spine.

==========================  ===============================================================  ===============
Item                        Figure                                                           Source
==========================  ===============================================================  ===============
Bump pitch                  at most 40 um between bumps of one rail, in both directions      design review R10
Bumps in the drop analysis  130 per rail on M9, 40 um apart each way, VSS offset from VDD    sign-off feed
                            (``signoff/grd_top_bumps.toml``, generated from the floorplan
                            by ``scripts/bump_sources.tcl``)
Current per rail            about 0.6 A at 0.7 V (96 SRAMs at 3 mW and about 150 mW of       specification
                            logic), the same on VDD and VSS
Power at sign-off           47.92 mW a slice at TT with the workload run's activity;         slice-signoff-7
                            388 mW for the block on the first routed top                     top-route-3
Static drop budget          2.5% per rail, 0.5% inside a slice and 2.0% in the top's grid    specification
Drop inside a slice         0.20% on VDD, 0.19% on VSS                                       slice-signoff-7
Drop in the top's grid      not measured                                                     top-route-3
==========================  ===============================================================  ===============

The drop is measured from the bump points on M9, so whatever the chip loses before its bumps comes on top of it. Inside a
slice VDD uses 0.20% of the 2.5% and VSS 0.19% (slice-signoff-7; before the slice's rows were lifted off the pin strip, a
VSS rail there was fed from one end and dropped 5.19%). The top's drop could not be measured on the first
routed top, because neither supply is in one piece there. Its M7 edge straps (VDD at x = 0.064 and 514.624 um, VSS at
x = 0.192 and 514.752 um) connect to nothing. So the block's total drop is not known yet, and the chip should plan for the
block using the whole 2.5%.

Clocks
------

``core_clk`` runs at 1.0625 GHz (941 ps) and ``reg_clk`` at 125 MHz (8 ns), asynchronous to each other. Both run at
100 MHz (10 ns) in scan shift. ``core_clk`` enters at the middle of the north edge, runs down the middle channel to the
spine and along it, and drops to each slice's clock pin at the middle of its pin edge. ``reg_clk`` enters beside it and
clocks only the ``reg_clk`` side of the register port.

At each clock pin the chip must deliver the clock from a driver at least as strong as a ``BUFx4_ASAP7_75t_R``. The block
is timed with 28 ps of setup and 8 ps of hold uncertainty on each clock, and the clock's jitter at the pin must fit within
them. Both clocks must run while their resets are asserted. ``reg_clk`` may run at any period of 8 ns or longer, and may
stop while no register transfer is in progress.

Both levels have a clock trunk of their own. In a slice the trunk runs on M5 and M6 from the clock pin to balanced
branches, and the tree builder makes only the leaves. At the top, ``core_clk`` has its own trunk from the north pin to the
eight slice clock pins, and the top's registers hang on feeds that are delayed until they arrive with the slices' own
registers. The figures below are from the routed slice and from the top after its tree, with placement parasitics, since
the top is not routed yet. They are estimates until the top's final timing views exist:

==============================================  ==========================  ==================  =========================
Figure                                          SS                          FF                  Run
==============================================  ==========================  ==================  =========================
Slice registers, from the slice's clock pin     282 to 361 ps               178 to 222 ps       slice-eco-3 views
Skew across the slice's port registers          17.0 ps (limit 47 ps)       15.9 ps             slice-signoff-7
Clock slew in a slice, at TT                    34.5 ps (limit 60 ps)                           slice-signoff-7
Slice clock pins, from the block's pin          246.9 to 250.6 ps           169.5 to 172.1 ps   top-grt-4f
Top's own registers, from the block's pin       548.5 to 607.1 ps           349.8 to 396.6 ps   top-grt-4f
Slice clock pins, global route, no derate       304.3 to 317.1 ps           216.1 to 225.2 ps   top-grt-12c
Top's own registers, global route, no derate    550.7 to 736.7 ps           371.6 to 500.9 ps   top-grt-12c
Slice clock pins, global route, no derate       384.4 to 407.8 ps           238.1 to 260.5 ps   top-grt-13d
Top's own registers, global route, no derate    641.4 to 886.9 ps           395.9 to 561.8 ps   top-grt-13d
Slice clock pins, global route, no derate       263.6 to 271.1 ps           180.5 to 186.1 ps   top-grt-14a
Top's own registers, global route, no derate    551.0 to 599.1 ps           not read            top-grt-14a
All registers, routed, flat timing               533.8 to 632.5 ps           341.4 to 408.8 ps   top-route-9
Slice clock pins, global route, no derate       290.8 to 312.8 ps           183.0 to 198.2 ps   top-grt-16a
Top's own registers, global route, no derate    595.8 to 651.0 ps           337.8 to 384.0 ps   top-grt-16a
All registers, routed, flat timing               583.0 to 647.6 ps           383.1 to 441.8 ps   top-route-10
==============================================  ==========================  ==================  =========================

So ``core_clk`` reaches the block's registers about 530 to 610 ps after its pin at SS in the clock tree stage's
estimate, about 550 to 740 ps on the global route of top-grt-12c, where the top's trees take detours, and about 640 to
890 ps on that of top-grt-13d, whose cells are spread wider. With the top's clock gates and feeds placed by where
their registers stand (top-grt-14a), the registers arrive at about 550 to 600 ps on the route. Flat timing of the top
built from the present RTL (top-route-10, with 2,203 routing violations still in it) gives a skew across the hierarchy of
64.5 ps at SS and 58.6 ps at FF over 69,017 registers, within 100 ps (98.7 ps on top-route-9; on the first routed top,
with the stock tree at both levels, it was 540.4 ps at SS). The chip sees insertion of about 580 to 650 ps at SS and 380
to 440 ps at FF from the block's clock pin.

The skew of ``reg_clk`` is 10.9 ps (flat timing on top-route-3), within its limit.

The port budgets below are counted from the mean clock arrival at the block's port registers, that is the pin arrival plus
the insertion delay to those registers. The chip must take that insertion delay from the block's final timing views, not
from this table.

Resets
------

Each reset is asynchronous at its pin and released inside the block through a two-flop synchronizer in its own domain. So
the reset pins need no timing relation to the clocks, only their minimum length in running clock cycles.

================  ======================  =========================================================================
Reset             Minimum length          What it does alone
================  ======================  =========================================================================
``core_rst_n``    16 ``core_clk`` cycles  Clears the distributor, slices, merger, the core side of the register
                                          port, the counters and CONTROL. Everything in flight is lost. Channel
                                          scales and kernel tables are kept. The block owes the sender 16 credits
                                          again and pays them once CONTROL.run is set.
``reg_rst_n``     8 ``reg_clk`` cycles    Clears the register port's ``reg_clk`` side. Records and patches go on.
================  ======================  =========================================================================

No order is required between the two, and either can be asserted at any time. At power-up both must be applied, with the
clocks running, because the control flops have synchronous resets and start unknown. After a core reset, software sets
CONTROL.run before records flow again. The record sender must clear its credit count when it asserts ``core_rst_n``, and
must ignore ``rec_credit`` while it is asserted, because a pulse already on the pin can last until the second ``core_clk``
edge of the reset.

Port budgets
------------

The block is timed in both modes at SS (0.63 V, 100 C) and FF with these delays outside each port. Every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, and the shift mode keeps the same delays. The record, patch
and register ports are registered at their edges.

=======================================================  =========  =============  =============
Ports                                                    Clock      Maximum        Minimum
=======================================================  =========  =============  =============
``rec_valid``, ``rec_data``                              core_clk   420 ps input   0
``rec_credit``                                           core_clk   380 ps output  0
``patch_*``                                              core_clk   470 ps output  0
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``     reg_clk    3.2 ns input   0
``reg_ack``, ``reg_rdata``                               reg_clk    3.2 ns output  0
``scan_en``, ``test_mode``, ``scan_in[18:0]``            core_clk   430 ps input   0
``scan_out[18:0]``                                       core_clk   430 ps output  0
``scan_in[19]``, ``scan_out[19]``                        reg_clk    430 ps in/out  0
=======================================================  =========  =============  =============

Outside these budgets the block assumes the following.

* The record sender presents a record only while it holds one of its 16 credits.
* The patch receiver takes every beat. The east port has no back-pressure, and a patch is 256 beats in a row.
* The patch receiver ignores the east port while ``core_rst_n`` is asserted and drops a patch that the reset cuts short.
* The register master holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack``
  rises, and follows the four-phase handshake, so these cross to ``core_clk`` as held data.
* ``scan_en`` and ``test_mode`` are 0 in functional operation and change only between shift and capture.
* ``scan_in`` is ignored and ``scan_out`` carries nothing in functional operation, so the scan ports' budgets above hold
  in the shift mode, and the functional mode gives their paths ten periods of their clock.

Scan
----

The block has 20 scan chains. Chains 0 to 15 belong to the slices (slice k owns chains 2k and 2k + 1), chains 16 to 18 to
the top's ``core_clk`` registers and chain 19 to its ``reg_clk`` registers. In shift mode ``scan_en`` and ``test_mode``
are 1 and both clocks run at 10 ns, with chain 19 on ``reg_clk`` and the others on ``core_clk``. ``test_mode`` also holds
every clock gate open.

The chains hold 69,106 scan flops, and every one of them shifts on the final netlists of both levels (scan simulation on
top-route-3). The length of each chain is not recorded in the runs. The flow splits each clock's flops into chains by
position, so their lengths differ, and each level's stitching report (``scan_chains.txt`` in the flow's reports) lists
them. The scan flops have only an inverted output, so a bit flips at every flop it passes, and the patterns must allow for
each chain's length. A slice's two chains are stitched by clock net and then by position. Only the functional and shift modes are timed, and a capture cycle with ``test_mode`` set is
not a mode of its own in the constraints.

Fixed latencies
---------------

The ingest credits and the grid writer's bursts rely on two latencies, in cycles without contention.

=================================================  =====  ============================================================
Path                                               Bound  Figure
=================================================  =====  ============================================================
Record taken by the west register to bucket write  13     13, by RTL assertions in every bench run (6 top, 7 slice)
Slice bank read to the east pins                   8      7 for the west column by RTL assertion, 4 for the east one
=================================================  =====  ============================================================

The west port sustains one record every 4 cycles when channels arrive evenly, and the east port sends a patch in 256 cycles
(256 measured in the bench's small_buckets run). The round trip from a record to its credit pulse is not recorded.

Estimates
---------

Several figures rest on models that are not sign-off quality, and should be read as estimates.

* ``fakeram_256x64`` has a typical-only Liberty view, which the constraints derate by 10% at SS and FF. Every path through
  an SRAM is timed on it, among them the slice's setup of +25.8 ps and hold of +1.9 ps (slice-eco-1).
* The SRAM's power (1.345 pJ a clock edge, with 0.15 mW added to each instance to reach the 3 mW budget) comes from the
  same view. The power figures (47.5 mW a slice in slice-eco-1, 388 mW for the block in top-route-3) and the slice's drop
  rest on it.
* The kit has no SRAM layout. The merged GDS keeps the SRAM cells empty, and DRC and LVS take them as black boxes from
  their LEF pins (slice-route-2). The chip must merge the real SRAM layouts.
* The top's timing (setup -275.6 ps at SS and hold +7.0 ps at FF on the global route's parasitics, top-grt-12c; setup
  -295 ps and hold -368 ps on the first routed top, top-route-3) reads each slice through its Liberty abstract, and the
  top's clock tree balances against the slice insertion that the abstract gives (top-route-1).
* The top's global route over the slices reads a slice LEF without its M5 and M6 rectangles and cuts of the router's
  capacity in their place (probe-grt-2), so its overflow (none in top-grt-12c) rests on that model; detailed routing
  reads the full obstruction (top-route-4).
* Flat timing (top-route-3) reads both levels' netlists with parasitics, but 4,725 of the top's drivers had none because
  their routes were open.

Rule script
-----------

``flow/scripts/rules.tcl`` adds the product's layout rules to a run-time copy of the installed ASAP7 platform and leaves
the installed kit untouched. Every rule only takes resources away from the tools, so nothing that the stock kit forbids
becomes legal. It writes these files into the copy:

==============================  =================================================================================
File                            Content
==============================  =================================================================================
``make_tracks_grd_slice.tcl``   Stock tracks, with M6 tracks at y = 0.016 + 0.32 k um left out for the top
``make_tracks_grd_top.tcl``     Stock tracks, with M7 tracks at x = 0.016 + 0.32 k um left out for the chip
``fastroute_grd_slice.tcl``     Stock layer adjustment (0.25), signals on M2 to M6, clock trunks on M5 and M6
``fastroute_grd_top.tcl``       Stock layer adjustment (0.25), signals on M2 to M7, clock trunks on M6 and M7
``padding.tcl``                 One site (0.054 um) of padding on each side of every cell with six or more signal
                                pins, supply pins not counted, over the R, L and SL libraries
==============================  =================================================================================

``make flow-kit`` runs it into ``build/flow/kit``, and again whenever the script or ``FLOW_HOME`` changes. By hand it is
``PLATFORM_DIR=<flow>/platforms/asap7 KIT_DIR=<folder> openroad -no_init -exit flow/scripts/rules.tcl``. Each level's
configuration reads its ``fastroute`` file as ``FASTROUTE_TCL``, and ``padding.tcl`` is sourced before placement, the
clock tree and global routing. The track file must be given on make's command line
(``MAKE_TRACKS=<folder>/make_tracks_<level>.tcl``), because the platform's own configuration assigns ``MAKE_TRACKS`` with a
plain "=" and would replace it. ``flow/Makefile.include`` does this for every stage. ``make rule-report`` then reads each
routed level and reports its rule figures.

=================  =====================================  ====================================  ============
Rule               grd_slice (slice-route-2)              grd_top (top-route-3)                 Limit
=================  =====================================  ====================================  ============
Reserved tracks    0 shapes on reserved M6 tracks         0 shapes on reserved M7 tracks        0
Padding            0 of 1,415 padded cells too close      0 of 145                              0
Trunk layers       89.6% on M5 and M6, a miss             93.6% on M6 and M7                    at least 90%
=================  =====================================  ====================================  ============

Hand-off views
--------------

``make views`` writes the hand-off views of each level into ``build/views/<level>/``, where ``<level>`` is ``grd_slice`` or
``grd_top``. The corners are SS (``slow``), FF (``fast``) and TT (``typical``), and the modes ``func`` and ``shift``.

==============================  ==================================  ============================================
View                            ``build/views/grd_slice/``          ``build/views/grd_top/``
==============================  ==================================  ============================================
GDS                             ``grd_slice.gds``                   ``grd_top.gds``, with the eight slices merged
LEF                             ``grd_slice.lef``, slice abstract   ``grd_top.lef``, block abstract
Liberty, per corner             ``grd_slice_<corner>.lib``          ``grd_top_<corner>.lib``
Routed Verilog                  ``grd_slice.v``                     ``grd_top.v``
Routed Verilog with power pins  ``grd_slice_power.v``               ``grd_top_power.v``
SPEF, per corner                ``grd_slice_<corner>.spef``         ``grd_top_<corner>.spef``
SDC, per mode                   ``grd_slice_<mode>.sdc``            ``grd_top_<mode>.sdc``
==============================  ==================================  ============================================

The netlist with power pins also holds the physical cells (taps, fill, decap). The three SPEF files of a level hold one
extraction, since the kit has one set of extraction rules. The SDC of each mode is written out flat. The block abstract
blocks M1 to M6 except narrow strips along its pin edges, blocks each of the block's own M7 tracks with a minimum-width
rectangle so that the reserved ones stay open, and gives the M8 and M9 straps as the supply pins. Each view is read back
once by the tool that uses it (OpenROAD for LEF and Liberty, KLayout for the GDS, OpenSTA for the netlist with its SPEF and
SDC), and the target fails when a read fails.

The slice views come from the slice after its hold ECO. The slice's layout reaches 11 nm past its LEF outline at the north
edge (the top row's M1 rails, M5 straps and their vias), which the views' outline check reports; the abutment at the top is
unaffected, since the slices stand 12 um apart. The top's views can only be as good as its routed database, which for now
is the first routing pass of top-route-3. That layout fails sign-off, so its views serve trial integration only.
