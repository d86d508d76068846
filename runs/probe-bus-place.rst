probe-bus-place: spine bus registers moved to the channels
==========================================================

The top's global route overflows in and next to the spine (top-route-2, top-route-3). We counted the wires that must cross
each vertical cut of the placed top (top-route-3's placement, pins' bounding boxes only): 570 to 810 nets at every cut from
x = 90 to 390 um. About 1,300 nets span more than 40 um, 194,000 um in all, most of them the patch chain between merger
nodes (256 bits a column), the record bus and its broadcast to the four record columns, the register answers and the slice
status. The spine has room for about 370 horizontal wires (M2, M4 and M6 after the layer cuts, 20 routing cells of 18
tracks), the reserved M6 tracks over both slice rows about 1,150. So the buses fit only if most of them leave the spine.
They don't: in the first pass the overflow lay within about 20 um of the spine, and no slice track farther out was used.
The router's maze search stays near each net's bounding box, and these nets have flat boxes inside the spine.

The probe gave each bus bit a register at a height of its own in the channels, so that a net's box reaches the track over
the slices that it should use (``flow/scripts/top_bus_place.tcl``): the data registers of merger nodes 0 to 2 in the channel
east of their column, one bit every four rows, the low half over the north row and the high half over the south row; the
six stages of the record bus (west, middle and the four columns) at one height per bit over the north row, in the west
margin and the channels. The registers were set FIRM after global placement, before the chains were stitched, and the rest
of the flow was top-route-3's.

A first version placed them before global placement. The placer then did not converge (overflow stayed at 0.55 while the
wire length grew from 0.5 to 7.4 million um after 4,300 iterations), and the run was stopped.

Result after five extra iterations of global routing (both reports list at most 10,000 congested cells):

=====================  ==================  ==================  ==============
Run                    Horizontal          Vertical            Hold buffers
=====================  ==================  ==================  ==============
top-route-3            14,061              12                  6,019
registers in channels  31,616              16,191              3,943
=====================  ==================  ==================  ==============

Worse. The horizontal overflow stayed in the spine (18,600 of it between y = 180 and 200 um), and vertical overflow
appeared where the record stages were put: 7,257 in the west margin and 7,039 in the middle channel, both only 4 and 12 um
wide, which also carry the west port and the north pins. The node registers' channels (x = 122 and 382 um) stayed clear.
So the record bus needs another layout (the broadcast drives four columns from one stage, and its 85 bits cannot all turn
vertically in one channel), and the nodes' links alone may be worth a trial. The script is kept but the flow does not use
it. The probe was stopped there.
