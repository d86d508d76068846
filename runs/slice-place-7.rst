slice-place-7: outline for a 4:3 block
======================================

Up to slice-place-6 the slice was as wide as its row of four SRAMs (98.9 um) and grew in height for the measured cell area, to
217.95 um. Two rows of four such slices make a block of 439.7 x 455.9 um (ratio 0.965), taller than wide, which the
floorplan check's block_ratio item flagged and signoff/pending listed.

The outline script now solves for width and height together. The block is 4 w + 44 by 2 h + 20 um, so 4:3 needs
h = 1.5 w + 6.5 um, and w (h - 0.27) must hold the core area at 53% after the scan swap. The SRAM grid is centred across the
wider slice, which leaves a logic column of about 9.5 um along each side, and the logic band along the pin edge shrinks from
91 to 56 um. The pin groups moved with the SRAM channels.

The check on the new placement::

    PASS utilization: 52.9% of the area outside the SRAMs (53 +- 1)
    PASS block_ratio: slice 117.94 x 183.07 um gives a block of 515.7 x 386.1 um, ratio 1.336 (4:3 wanted)
    PASS channel_width: every gap between SRAMs in a row is at most 12 um

===============  ==================  ==================
Figure           slice-place-6       slice-place-7
===============  ==================  ==================
Outline          98.93 x 217.95 um   117.94 x 183.07 um
Block ratio      0.965               1.336
WNS (ideal)      +26.9 ps            -32.8 ps
TNS (ideal)      0                   -0.14 ns
Logic band       91.2 um             55.7 um
===============  ==================  ==================

Setup got 60 ps worse. The worst path is the same one as before, from the tiler's tile output through the sorter's bucket
match to its free-chunk count, 18 cells deep; it now spans more of the band. At -32.8 ps it is within the 5% aim, and the
repair after the clock tree closed it (slice-cts-1), so the RTL was left as it is.
