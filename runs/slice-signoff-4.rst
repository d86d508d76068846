slice-signoff-4: the slice with its own trunk and the grid by column, routed and signed off
===========================================================================================

This is the slice of commit 577d022's flow (spread pins, the slice's own clock trunk, the M5 grid by column) on the frozen
RTL, from slice-cts-6 and slice-grt-5 through detailed routing, the ECO and the sign-off command.

Detailed routing (8 threads) took 1 h 52 min and 21 passes: 15,480 violations after the first (12,879 in build #2), 2,048
and 1,389 after the next two, then a tail between 170 and 46, 3, and 0 after the last.

The ECO (``flow/scripts/slice_eco.tcl``) now repairs slew before hold. Its first run stopped on its own check::

    Before ECO: hold fast 1.6 ps, setup slow 10.4 ps, hold TNS 0.0 ps
    Slew swaps: 1 made, 0 pins left over the limit
    After round 1: hold fast 5.1 ps, setup slow -3.8 ps, hold TNS 0.0 ps
    [ERROR FLW-0940] The ECO took setup below its margin

Ten swaps were judged against the setup slack read before the round, but four of them shared one path, and a flop swapped
to RVT also needs more setup time at its own D pin, which the check through its output did not see. Each swap is now timed
once made and undone if setup falls below the margin. The second run::

    Slew swaps: 1 made, 0 pins left over the limit
    Hold swaps: 9 made, 1 cells left for setup
    After ECO: hold fast 5.1 ps, setup slow 10.4 ps, hold TNS 0.0 ps

Sign-off (``signoff run signoff/grd_slice.toml --record``) passed 25 checks. Clocks and electrical failed only because their
pending rows had nothing left to cover, and the rows were removed. The drop stays open:

================================  ===================================  ===================================
Check                             slice-signoff-3 (build #2)           slice-signoff-4
================================  ===================================  ===================================
setup, hold (SS, FF)              +17.5 ps, +5.6 ps                    +10.4 ps, +5.1 ps
clock slew at TT                  81.7 ps, 19 pins over 60 ps          55.3 ps, none over
port skew at SS                   --                                   20.9 ps (at most 47.1)
slew, capacitance, fanout         1 pin 0.3219 ns over 0.32 ns         pass
static drop VDD                   0.75%                                0.16%
static drop VSS                   1.16%                                5.19% (36.3 mV)
routing, DRC, LVS                 pass                                 pass
gate runs                         20 of 22 (reset_core from random)    22 of 22
power                             47.49 mW                             48.28 mW
wire                              321,420 um                           328,280 um
================================  ===================================  ===================================

The grid by column took VDD to 0.16%, but VSS reads 5.19%. The drop map (``ir/VSS.voltage.csv``) shows it on one rail: the
VSS rail at y = 0.27 um, between the bottom two rows, rises from 0.7 mV at x = 0.1 um to 36 mV at x = 60 um and stays there
to the east edge. The M5 straps stop at y = 0.3 um to keep the pin strip free for the top, so no strap crosses this rail,
and it is fed from its west end only. Every other terminal is under 0.5%. The fix belongs to the floorplan (straps or via
stacks that reach the rail between the pins) and needs the slice built again from its floorplan; it was not made here.

The map of the VSS drop is ``doc/images/grd_slice_drop_map.png``, made by ``scripts/drop_picture.py`` from sign-off's
``ir/VSS.voltage.csv``.

The slice's views were written and read back separately (``make views-slice``): every read-back passes but the outline,
where the layout still reaches 183.083 um against the LEF's 183.072 um. Not run: flat timing, which waits for a routed top.
