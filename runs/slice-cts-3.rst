slice-cts-3: the slice's open fixes, through its clock tree
===========================================================

A trial of the frozen RTL (bc7f656) through the slice's clock tree in a build folder of its own, with three flow changes that
the routed slice (slice-eco-1) does not have yet: scan chains that keep each clock net's flops together (design review P10),
a buffer on each scan output after stitching (P7, ``slice_global_place_post.tcl``), and long clock leaves split after the tree
(P6, ``clock_tree_post.tcl``: one BUFx4 for each 40 um of a leaf's long side). The run stopped after the tree, as planned;
the slice is not routed with them.

The flow's log gives ``Scan output buffers: 2`` and ``Clock leaves split: 13, with 28 buffers``. Clock slew was read at TT
with placement parasitics (the sign-off check reads extracted ones, so these figures are lower than its 153 ps):

================  ==================  ===================  ============  =============
Run               Worst clock slew    Clock pins over 60   Hold buffers  Setup (ps)
================  ==================  ===================  ============  =============
slice-cts-2       92.7 ps             31 of 8,228          6,597         +10.2
slice-cts-3       73.1 ps             6 of 8,228           3,458         -9.8
================  ==================  ===================  ============  =============

The hold buffers halved with the new scan order. The worst clock pin is still the gridder's ``entry_buffer`` on the gated
schedule clock, so a 40 um section is not short enough for that leaf, or its slew comes from the level above it; this was not
traced. Setup after the tree is 20 ps worse than slice-cts-2's and was not looked into either. The changes stay in the flow
for the slice's next build from the frozen RTL.
