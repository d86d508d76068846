top-cts-7: a core_clk trunk of our own
=======================================

This run replaces the stock tree of ``core_clk`` at the top by a structure of our own, on the top's placement of 627f5a6 (the
wire plan trial). The root buffer sits under the north pin, and one M7 drop runs down the middle channel to a split in the
spine. Two more levels of splits along the spine reach the four column taps, each midway between the buffers it drives, and
each column buffer drives the north and the south slice pin beside it. The column buffers also drive feeds for the top's own
registers: one for plain registers and one for clock gates, in the spine and in each channel that has registers more than 50 um
from the spine. The tree builder only makes the trees below the feeds, below each clock gate and for ``reg_clk``
(``-clk_nets``). After it, ``top_clock_tree_post.tcl`` splits the few leaves that break the slew limit and then adds SLVT BUFx4
cells before the feeds and gates until the top's registers arrive where the slices' own registers do: the mean arrival at the
slice pins plus the middle of the slice's clock tree path range from its Liberty view, at both corners.

Slice views
-----------

The views that the top flow took so far came from the placed slice, which has no tree. Its clock pin then carries 1,162 fF and
a clock tree path of 0 to 767 ps. With them the stock tree put the slice pins 2.7 to 3.6 ns after the port at SS, and the top's
registers anywhere from 2.5 to 4.6 ns, so no clock figure of such a run means anything. This run reads views written from the
slice's stock clock tree stage on the same slice placement, and the abstract script now estimates the clock wires on M5 as the
slice's own tree stage does. With the platform's clock wire it gave an insertion 35 ps longer at SS that fell to FF by a factor
of 0.65, against 0.61 now. No clock cell of the top falls that far, and in a trial on the old views the balance left the top's
registers 8 ps late at SS and 23 ps early at FF.

The delay cells are SLVT BUFx4 because their delay falls from SS to FF by 0.62, close to the slice's 0.61. LVT BUFx2 fell by
0.52 and left the top's registers early at FF.

Results
-------

Arrivals are from the clock port, without derates, with placement parasitics and clock wires on M5, after the repair. The
slices' registers are taken as the pin arrival plus the middle of the view's clock tree path range ("centres"), or plus its
whole range. Both runs read the same views.

==============================================  ====================  ====================
Figure                                          Stock tree            top-cts-7
==============================================  ====================  ====================
Slice pins, SS (spread)                         332 to 368 (36)       255 to 258 (2)
Top registers, SS (spread)                      690 to 879 (189)      566 to 618 (52)
Top mean against the slices' centre, SS         +101                  +5
core_clk skew across the hierarchy, centres     211 SS, 152 FF        52 SS, 43 FF
Same, with the slice's own range                301 SS, 202 FF        181 SS, 102 FF
Worst clock slew at TT, registers               94 (60 pins over)     49 (none over)
Worst clock slew at TT, slice pins              215                   46
West port registers from the mean, SS           +54 to +94            -22 to -12
Clock buffers and delay cells                   768                   822
Hold buffers                                    6,525                 855
Setup, flow SDC (TNS)                           -456 ps (-9.58 ns)    -142 ps (-0.87 ns)
Setup, functional mode                          -485 ps, 114 ends     -151 ps, 18 ends
Hold, flow SDC                                  -4.3 ps               +8.0 ps
Cells after the stage                           40,122                34,478
==============================================  ====================  ====================

The 215 ps at the slice pins of the stock tree matches the clock slew that sign-off found at top-route-3 (206 ps at TT): the
stock tree drove the pins of slices 3 and 6 with 207 and 215 ps. The west port registers were the stock tree's worst port skew,
as at sign-off. The post script's own report ends like this::

  slice pins           8  slow  255.5  256.8  257.7  fast  167.9  168.9  169.5
  top registers     4633  slow  565.8  597.5  617.4  fast  348.4  365.2  390.2

The trunk has 30 cells, the delay 143, and 34 leaves were copied. On a global route of this run 87.6% of the trunk nets' guide
length lies on M6 and M7, and each of M1 to M5 holds 2.5%, one routing cell of guide at each pin, so the routed share should be
higher. The same scripts on the placement of the next wire plan trial (c4704e7), through the balance but without the repair,
gave slice pins within 4 ps and the top's registers within 59 ps at SS, without changes.

Open
----

The functional-mode setup misses left are all scan ports: ``scan_out`` of the south slices, whose wires run about 400 um to the
north pins (-151 ps), and the slices' ``scan_in`` inputs (-42 ps). The stock tree hid them, since it clocked the top's
registers about 100 ps after the slices', and the port budgets count from the top's mean. The slice's own range of 179 ps in
its stock tree now sets the skew across the hierarchy. With the 50 ps planned inside the slice it would be about 60 ps at SS.
Each feed and gate meets its target only to within half a delay stage (about 10 ps), and the tree builder's own trees spread
over up to 30 ps. Leaf nets are estimated on M5 but routed on the signal layers, so their slew after routing will be higher.
The balance was not checked with global route or extracted parasitics, and flat timing was not run.

A change to the abstract script changes the key of the slice views, so the next ``make top-cts`` builds the top again from
synthesis. The top needs views from a slice with a tree (``SLICE_ABSTRACT_DB`` at its ``4_cts.odb`` or later); with the placed
slice's views the post script warns (``FLW-0957``) and its figures mean nothing.
