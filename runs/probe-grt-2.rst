probe-grt-2: the global router's capacity over a slice
======================================================

top-wireplan-2 left whole rows of routing cells over the slices with no M6 capacity, and hiding the slices' M6 supply pins
from the router had not changed that. This probe looked for the cause on a small test top: one slice abstract (the rebuilt
slice's LEF as the top flow reads it) at (10, 10.24) um in a 140 x 203.6 um die, with 1,144 two-pin nets from the west edge
to the east edge on M6, two on the height of each reserved track. The router had the top's tracks and its 25% cut on M2 to
M7, and two extra iterations, so most cells over the slice end congested and the congestion report shows their capacity.
A routing cell is 0.57 um square and holds eight or nine M6 tracks, one or two of them reserved (1.78 on average).

=================================================  ==================  ==============================================
Slice LEF and router model                         M6 resources        capacity of congested cells over the slice
=================================================  ==================  ==============================================
M1 to M5 blocked (the flow's LEF), no cut          388,490             0 (1,496 cells), 1 (1,114), 2 (357), 3 (6,619)
same, slice M6 supply pins taken out               388,490             the same
same, M6 cut by 30% (the flow's model)             388,490             0 (1,768), 1 (1,290), 2 (6,391)
M1 to M4 blocked, no cut                           714,308             4 (198 congested cells only)
no obstruction                                     714,308             --
M1 to M4 blocked, M5 cut 100%, M6 cut 70 to 80%    714,308             1 (9,360)
M1 to M4 blocked, M5 cut 100%, M6 cut 60 or 65%    714,308             1 (2,502), 2 (7,034), 1.74 on average
M1 to M4 blocked, M5 cut 100%, M6 bands as top     714,308             0 (1,604), 1 (7,725)
obstructions
=================================================  ==================  ==============================================

So the empty rows come from the slice's M5 obstruction, not from its M6 pins: with a macro obstruction on M5 the router
takes about half of M6 over the macro as well (388,490 of 714,308 resources), in whole rows. A cut on M5 by
``set_global_routing_region_adjustment`` does not touch M6. Cuts of one routing cell's height, one for each row with the
row's own share, did not land on the rows that they covered, so the model stays one cut over the whole slice. A cut of 60%
after the layer's 25% gives one or two tracks a cell, 1.74 on average, against 1.78 in the layout. Bands between the
reserved tracks as obstructions of the top still left cells with nothing.

With that model and 40 extra iterations, 450 and 520 nets (79% and 91% of the reserved tracks) routed without overflow.

Fix, in ``flow/scripts/top_slice_abstract.tcl`` and ``flow/scripts/top_global_route_pre.tcl``: the LEF that the top flow
reads blocks M1 to M4 only. Before global routing, M5 over each slice is cut by 100% except its 0.3 um pin strip, and M6
by 60%. Before detailed routing ``flow/scripts/top_detail_route_pre.tcl`` adds the slice's M5 and M6 rectangles back.

Not checked here: detailed routing of the probe with this model, and the gate cells' own M5 and M6 use near the slice
edges. The top's own run with this model is top-grt-4.
