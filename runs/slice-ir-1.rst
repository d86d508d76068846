slice-ir-1: the slice's supply grid strengthened beside the SRAMs
==================================================================

Sign-off measured a static drop of 0.98% on VSS and 0.85% on VDD in the ECO slice (slice-eco-1), against the slice's 0.5%
share. The ``ir`` check needs a detailed-routed database, which could not be made in this run, so the drop was measured with
OpenROAD's ``analyze_power_grid`` on the slice after global routing. The grid was rebuilt on that database by the PDN scripts
under test, with every cell connected to the supply nets (the flow's ``5_1_grt.odb`` leaves 5,889 clock-tree, hold and repair
buffers off VDD and VSS, and without them the same grid reads 0.41%). Power is sign-off's in kind: the TT corner, the workload's pin
activity from sign-off's own activity run on the placed netlist, placement parasitics, and each SRAM at its Liberty power plus
0.15 mW. That gives 9.9 mW of logic and 37.7 mW in the twelve SRAMs, 47.6 mW in all, against sign-off's 47.5 mW. The feed is
the slice's M6 supply pins. On the old grid this reads 0.84% VDD and 0.80% VSS on one placement and 0.79% VDD and 1.10% VSS on
another, so it lands in the same range as sign-off.

Cause
-----

The drop did not build up in the band or in the SRAMs. It built up at the ends of the rail pieces in the logic columns beside
the SRAMs. The rails there are M1 and M2 at 18 nm, about 28 ohm/um together, and the SRAM halos cut them into pieces 8 to
10 um long. With straps on one 5.4 um pitch, these pieces were fed as follows:

* In the east channel (82.67 to 90.61 um) and the east column (109.40 to 117.94 um), each rail piece met one strap pair, up to
  4 um from its ends.
* In the west channel the VSS strap at 27.30 um sits on the rail's end, and pdngen left its via stack in only 49 of 235 rows.
  Most VSS rail pieces there were fed from 32.70 um alone, up to 5.4 um away.

The clock leaf buffers that drive the SRAM clocks sit at those ends, next to the pins. The worst points were
``clkbuf_leaf_41_core_clk_regs`` (5.9 mV on VDD, east channel) and ``clkbuf_leaf_7_core_clk_regs`` (7.7 mV on VSS, west
channel). Over the same grid the band's worst was 1.5 to 1.7 mV and the SRAMs' 2.7 to 2.9 mV.

Fix
---

``flow/scripts/slice_pdn.tcl`` now places the M5 strap pairs by column. It finds the SRAM columns with their 1 um halo from
the placed macros. Each logic column between them (and at the two die edges) gets one pair 0.2 um inside each end and the
rest at most 2.7 um apart, which is four pairs in a channel. Each SRAM column gets five pairs with the middle one over the
SRAM's centre. These straps serve the SRAM pins and the band below. Pairs stay VSS west and VDD east at 0.192 um, with the VSS
strap on an M5 track. This gives 41 pairs in place of 22. Via stacks, the SRAM connections and the M6 wires are unchanged, and
no via definition changed.

Doubling the M6 wires (one 0.32 um window every 1.28 um instead of 2.56 um) was tried as well. It lowered the SRAMs' reading
but hardly moved the worst cell (0.26% against 0.27%), and it cost 17% of the M6 routing resource, so it was left out.

Results
-------

Drop is the worst cell or SRAM on each net. Placement A is the main build's database after global routing, placement B is this
run's own (the same floorplan scripts apart from the grid). Global-route figures are for placement B's clock-tree database
regridded and routed with the flow's layer settings (the flow's repair steps were not run).

==============================  ========  ==============  ==============  ==========  ==================
Grid                            M5 pairs  Drop A VDD/VSS  Drop B VDD/VSS  GR extra    GR resource M3/M5
                                                                          iterations
==============================  ========  ==============  ==============  ==========  ==================
Before: 5.4 um pitch            22        0.84% / 0.80%   0.79% / 1.10%   5           373,489 / 422,568
2.7 um pitch everywhere         44        0.35% / 0.34%   --              --          --
By column (this fix)            41        0.25% / 0.26%   0.27% / 0.26%   12          355,835 / 392,447
By column, M6 doubled           41        0.18% / 0.18%   0.26% / 0.25%   18          355,835 / 392,447
==============================  ========  ==============  ==============  ==========  ==================

After the fix the worst point on placement B is still a clock leaf buffer in the west channel (1.9 mV, 0.27%). On placement
A it is an SRAM (1.8 mV), with the channels at 1.3 mV. The band reads 1.1 to 1.4 mV. Global routing ended with no overflow on every grid. Its usage on placement B went from 60.0% to 62.6%
on M3 and from 30.7% to 33.5% on M5.

Supply metal as a share of each layer's tracks is given below. A track counts as taken where a minimum-width wire on it would
overlap a supply shape or come within the layer's minimum spacing of one. "Tracks touched" counts every track that is taken
anywhere. M6 counts its free tracks only.

=====  ============  ============  ==============================================
Layer  Before        After         Notes
=====  ============  ============  ==============================================
M2     7.9%          7.9%          rails, unchanged
M3     0.2% (5.4%)   0.4% (10.0%)  stack pads; tracks touched in brackets
M4     0.5% (44.9%)  1.1% (44.9%)  stack pads, on the same rail rows as before
M5     6.1%          10.0%         straps, full height
M6     12.5%         12.5%         unchanged
=====  ============  ============  ==============================================

Not checked
-----------

* Sign-off's ``ir`` check was not run on the new grid. It needs a detailed-routed database, and the slice's detailed route
  takes about 2 hours on 10 threads (slice-route-2), far beyond this run on 2. One attempt fed sign-off a placed database with
  straight stand-in wires, so that its extraction would run. The SPEF had no pin connections on most nets and was refused.
* Detailed routing with the new grid was not run, so zero violations on M1 to M6 is not shown. The via stacks of the new
  channel straps put M4 pads on the rail rows 1.2 um from the SRAM pin edges, across the pins' M4 escape routes.
* A full flow run of this build from the floorplan to global routing, with the M6-doubled variant, ended with no overflow. It
  needed 29 extra iterations, and repair after global routing ended at -14.1 ps setup, against +10.1 ps in the main build's
  run of that stage. The main build used a floorplan script with changes not committed, so neither figure is attributed to
  the grid.
* The kit's KLayout deck ran on a GDS of the grid alone (no cells), clipped to the east half of the SRAM rows and the band
  below them (x 60 to 117.9 um, y 30 to 110 um), on M2 to M6 and V2 to V5. It flagged no spacing, width or area rule on either
  grid. A VDD piece placed 10 nm from a strap gave two M5.S.1 markers. Both grids break the same three rules, and the new one
  does so more often because it has more vias: V2.M3.AUX.2 (1,320 markers before, 3,870 after), V4.M5.AUX.2 (4,699 and
  10,580) and V5.M6.AUX.2 (1,198 and 2,480). Each of these rules wants the cut as wide as the metal above it. The old grid
  passed sign-off's drc, so these rules are taken to be among those it does not judge, but that was not confirmed. The rest
  of the slice was not run through the deck. The detailed router's own checker is no use for this, because it did not flag
  a VDD piece placed 10 nm from a VSS strap.
* The measurement has three known weaknesses. PSM feeds each M6 pin at one point in its middle, not along its length. It also
  takes the rail ends on the west die edge as feed points, so the cells there read no drop. It reports each SRAM at one node,
  whose reading depends on where the straps fall (four pairs over an SRAM read worse than three). None of these sets the worst
  point above. Before the fix the two placements alone differed by up to 0.3 points on VSS, so sign-off's figure for the new
  grid may differ from these by a similar amount.
