top-wireplan-2: the wire plan on slice views with a clock tree, and the router's capacity over the slices
==========================================================================================================

This trial took the slice views from the rebuilt slice's clock tree (slice-cts-4, with the patch pins spread), the top RTL
of commit 2c1b85d and the bands with rows of their own (``flow/scripts/top_wire_plan.tcl`` as of commit 07fe349, 1,050
registers placed). With a real slice insertion the top's tree was sane again: setup -196.5 ps (the slices' ``scan_in``
endpoints at 941 ps, which sign-off times only in the shift mode), hold +7.2 ps, 4,251 hold buffers.

Global route, overflow allowed:

==========================================  ========  ========  ==========  ===========
Run                                         M2        M4        M6          Total
==========================================  ========  ========  ==========  ===========
top-grt-3 (before the wire plan)            2,296     6,187     29,361      38,220
top-wireplan-1b                             4,103     7,642     46,691      58,784
top-wireplan-2                              3,326     7,702     45,589      56,957
probe: slice M6 supply pins hidden, 75%     7,608     10,169    79,495      98,657
==========================================  ========  ========  ==========  ===========

The congestion report lists 10,019 cells. 86% of their overflow lies over the slices, 80% of that over columns 0 and 1 and
within 50 um of the spine, which is where bands 1 and 3 run. In 45% of the congested cells over the slices the router sees
no capacity at all. probe-grt had traced such cells to the slice's M6 supply pins, so the probe took those shapes out of
the router's view and cut M6 over the slices by 75%, which should have left two tracks a cell. It left no capacity in as
many cells, and its resource table showed the same wrap-around as before (M6 "derated" to 133.7 million, -10,297%), so the
per-region cut itself, on top of the layer cut, leaves whole rows of cells empty. Overflow counted in such a row grows with
every cell a wire crosses, so a few band wires per row give thousands.

So the figures say more about the router's model of the reserved tracks than about the plan, and the plan cannot be judged
at global route until that model is right. That is the next step: a model of the reserved M6 tracks that gives every cell
over a slice its one or two tracks (for example the slice's own M6 tracks as routing blockages of the top rather than a
capacity cut, which probe-grt found to block whole slices only when they came from the slice's LEF).

The count of nets across the cuts on this placement (``scripts/wire_plan.tcl``) still shows 820 to 830 nets at x = 128 and
193 um, with records (280) and requests (138) far above their plan of about 91 and 46. That count takes the pins' extent
of every net longer than 10 um, so it also counts the distributor's and the register block's own nets where those spread
along the spine, and the repair buffers that the flow added on the band wires (``wire`` buffers in the channels). It has not
been broken down further.

Not done: detailed routing, timing of the band wires.
