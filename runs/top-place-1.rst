top-place-1: first placement of the top
=======================================

The top was synthesized with the slice as a black box and placed at 941 ps around eight copies of the slice abstract, written
from the placed slice of slice-place-4 (98.9 x 217.3 um, 460 pins) in one session per corner. The outline follows the slice::

    439.776 x 454.752 um (ratio 0.967) ... spine 11.808 um, channels 12.000 um

The top's own cells (34,194 with taps and buffers, 3,419 um2) sit in the spine, the channels and the margins, 12.6% of the area
outside the slices. Setup met at the slow corner with ideal clocks; the worst paths were the top's scan chain ends, which leave
from the west end of the spine to the north pins:

==========  =====  ==========================================
Slack (ps)  Paths  Kind
==========  =====  ==========================================
+13.5       2      distributor flop to ``scan_out``
+61.7       16     ``scan_in`` pins into the slices
+75.5       36     east status registers to the merger control
+160        137    east port to ``patch_*``
==========  =====  ==========================================

Open after this run: the block is not 4:3 because the slice outline is too narrow; a trial global route still had overflow after
12 repair passes and was stopped, because the slice abstract blocks M5 and M6 only on its power wires, so the top sees the slices'
signal layers as free; the power grid (M7 minimum-width wires on free tracks, M8 and M9 mesh) has not been checked; hold was
-6.0 ps with ideal clocks.
