top-route-2: the top on the ECO slice, with the reserved tracks modelled for the global router
==============================================================================================

This pass ran the top from synthesis on the views of the slice after its hold ECO (slice-eco-1), with the fixes of probe-grt:
the slice LEF without M6 rectangles for the flow, a 30% cut of M6 capacity over each slice before global routing, and the
rectangles added back before detailed routing. The scan outputs of the top's own chains now get a buffer after stitching
(``Scan output buffers: 4``; the slice chains' ports were already buffered by the flow).

After the clock tree the repair ended at -117.8 ps setup (TNS -604.9 ps) and +5.9 ps hold, with 9,517 hold buffers. The
worst setup paths are the west inputs: ``rec_data[17]`` to ``u_west_port/west_data[17]`` carries ten hold buffers (about
500 ps) in front of its first flop, and misses by 124 ps. Their hold requirement comes from the input's minimum delay of 0
against the mean clock arrival at the registers; why the repair at the fast corner needs that much was not looked into.

Global routing no longer overflows vertically near the spine (33 and 19 congested cells in the spine and over the slices,
against about 10,000 in top-route-1). Horizontally it does not converge. The congestion reports after 5 and 20 extra
iterations:

===========  =================  =========================  ========================
Iterations   congested cells    over slices / in spine      overflow in those cells
===========  =================  =========================  ========================
5            10,058             7,727 / 2,273               50,082
20           10,052             7,682 / 2,318               48,705
===========  =================  =========================  ========================

The router also disabled the non-default rule of seven clock nets and started its iterations again each time. Its resource
table gives M6 133.8 million derated resources from 1.3 million, so the region adjustment is not read as the cut that we
asked for, and the capacity that the router really uses over the slices is not known; the probe's first-pass figures (one or
two tracks a cell) are all we have. The run was stopped in its extra iterations after 80 minutes. The top still has no
detailed route, GDS or sign-off run.

Next: read the router's capacity over the slices directly (for example from its congestion heat map) rather than from the
resource table, and try the spine and channel demand against it; the horizontal demand of the spine buses is the open
question.
