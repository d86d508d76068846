slice-route-5: the slice rebuilt with its rows off the pin strip and the buffer release, routed, ECO and sign-off
=================================================================================================================

This build covers slice-route-5 (synthesis to detailed routing), slice-eco-4 (the ECO) and slice-signoff-5 (the sign-off
command on the ECO's database). It is the first slice built after the RTL freeze, with three changes:

* RTL: the patch buffer is released after its last written row pair (throughput-1, attempt 3, with the bench report as its
  reason), and the slice's modules arm their assertions after 8 consecutive low cycles of their reset, as the top's modules
  do (design review P12). The assertions are not synthesized, so the second change adds no logic.
* Floorplan (``flow/scripts/slice_outline.tcl``): the rows start 0.54 um above the south edge instead of 0.27 um, and end at
  182.79 um instead of 183.06 um. pdngen stops the M5 straps at 0.3 um, short of the M5 pins; with one row below that, the
  VSS rail at 0.27 um had no via and was fed from its west end only (5.19% in slice-signoff-4). With two, every VSS strap
  lands on the lowest rail (124 vias below 0.6 um at floorplan). The top row's rail and the straps' vias reached 183.083 um,
  11 nm over the outline; they now end at 182.813 um. The core loses two rows (64 um2).
* ECO (``flow/scripts/slice_eco.tcl``): a setup step before the hold step, below.

Stage times at 8 threads: synthesis 1 min 20 s, floorplan 45 s, placement 4 min, clock tree 3 min, global route 5 min 22 s,
detailed route 55 min 26 s (7 passes: 15,601 violations after the first, 2,089 and 1,449 after the next two, 0 after the
last), ECO 1 min 25 s. Utilization at floorplan 53.6% (53.2% before, with the two rows more); after the clock tree setup
+10.1 ps and hold +6.3 ps with the flow's margins.

ECO
---

The first ECO run stopped on its own check, since the routed slice came out 0.1 ps under setup at the slow corner and the
ECO had no step that could raise it::

    Before ECO: hold fast 1.4 ps, setup slow -0.1 ps, hold TNS 0.0 ps
    Hold swaps: 0 made, 12 cells left for setup
    [ERROR FLW-0940] The ECO took setup below its margin

The ECO now swaps each cell on a failing setup path (the capturing flop excepted) for its faster twin where hold through it
has room, times each swap once made, and undoes it if it lowers the worst setup slack or takes the worst hold slack lower
than it was and below its margin. The second run::

    Slew swaps: 1 made, 0 pins left over the limit
    Setup round 1: 6 endpoints under the setup margin, 8 swaps
    After setup round 1: hold fast 1.4 ps, setup slow 15.2 ps, hold TNS 0.0 ps
    Hold swaps: 13 made, 0 cells left for setup
    After ECO: hold fast 5.2 ps, setup slow 15.2 ps, hold TNS 0.0 ps

Sign-off
--------

``signoff run signoff/grd_slice.toml`` on the ECO's database: 24 checks pass, 5 fail (rtl, ir, clocks, electrical, record).

================================  ===================================  ===================================
Check                             slice-signoff-4                      slice-signoff-5
================================  ===================================  ===================================
setup, hold (SS, FF)              +10.4 ps, +5.1 ps                    +15.2 ps, +5.2 ps
clock slew at TT                  55.3 ps, none over                   106.84 ps, 7 of 8,040 pins over 60
port skew at SS                   20.9 ps (at most 47.1)               24.0 ps
slew, capacitance, fanout         pass                                 pass; port buffers fail on scan_in[1]
static drop VDD                   0.16%                                0.17%
static drop VSS                   5.19% (36.3 mV)                      0.18% (1.23 mV)
routing, DRC, LVS, equivalence    pass                                 pass
gate runs                         22 of 22                             22 of 22
RTL against gates                 pass                                 random: 16 differences in cycle 0
bench, coverage, mutants          pass                                 pass; vis_cycles 32.00 in the bench
power (TT, workload)              48.28 mW                             47.86 mW
wire                              328,280 um                           324,500 um
================================  ===================================  ===================================

* ir: both drops pass; the check failed only because its pending row had nothing left to cover, and the row was removed.
* record: the bench's east-port idle cycles fell from 388 to 256 with the buffer release; the recorded figures in
  ``runs/signoff.csv`` were updated to this run's.
* clocks: all 7 pins are on one gated leaf, ``u_sorter/g_slot[9].slot_clk``: a BUFx12f drives 7 flops spread over 29 um,
  and the router took the net over 126 um of wire (M3 36, M4 19, M5 23, M6 39 um). The leaf split after the tree cuts only
  leaves that spread over more than 40 um. Open; the fix needs a new clock tree and route.
* electrical: scan_in[1] meets its first flop with no buffer. The flow buffers the scan outputs after stitching and leaves
  the inputs to hold repair, which buffered both in slice-route-4 and only scan_in[0] here. Open; the fix is to buffer the
  scan inputs in ``flow/scripts/scan_port_buffers.tcl``, which needs a new placement and route.
* rtl: 16 differences from the RTL in 64 random runs, all in cycle 0, at write-data bits 44, 45, 48 and 49 of the bucket
  banks. The check's register matching left ``u_sorter.s1_data`` and ``u_sorter.bank_data`` of those bits, and
  ``u_tiler.product_carry[42]`` and ``[86]``, undecided, while the equivalence check of the same run passes and the
  netlist keeps each of those registers. Open; not yet shown whether the differences come only from the start state.

Project checks on the same database: ``make rule-report`` gives utilization 57.7%, SLVT 1.2% (616 of 50,990 cells), padding
0 of 1,675, reserved tracks 0, and trunk layers 88.9% of 9,397.7 um on 643 trunk nets against 90% (fail, pending). ``make
scan-sim-slice SCAN_STAGE=final`` shifts both chains (2 x 4,020 flops) and fails on the damaged copy, as it must.

The drop map is ``doc/images/grd_slice_drop_map.png`` (``scripts/drop_picture.py`` on this run's ``ir/VSS.voltage.csv``),
and the layout pictures ``doc/images/grd_slice_placed.png`` and ``grd_slice_routed.png`` (``make picture``) are from this
build.
