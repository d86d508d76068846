top-route-8: detailed route of 13f
==================================

``make top-route`` on the route of top-grt-13f (commit d73d562, 11 threads), whose placement keeps the foot of the
middle channel clear during global placement, against top-route-6 on 13d's route (7 threads):

======  ======================  ======================
Pass    top-route-6 (13d)       top-route-8 (13f)
======  ======================  ======================
1       67,119                  54,754
2       16,068                  13,334
3       12,790                  9,270
4       7,307                   3,629
5       6,648                   2,851
6       6,158                   2,603
7       5,840                   2,357
8       5,664                   2,262
9       5,358                   2,020
10      4,957                   stopped
11      4,299                   --
12      3,056                   --
======  ======================  ======================

The first two passes took 24 and 27 minutes, the later ones 6 to 8. From the fifth pass on the router used about three
of its eleven threads (CPU time 15 to 19 minutes a pass of 6), since only a few routing windows are left with work.

After six passes the router's report lists 2,603 markers against 6,158 in top-route-6. The foot of the middle channel
no longer holds most of them: there are now three like places, one at the foot of each channel just north of the
spine, at its west side (x = 120 to 140 um: 679, x = 240 to 260 um: 526, x = 380 to 400 um: 453, all at y = 200 to 220
um), and the west margin beside the south row (x = 0 to 20 um, y = 140 to 160 um: 359, and y = 180 to 200 um: 226). By
type they are M3 and M5 shorts, end-of-line keep-outs on M3 to M6, M3 spacing and V3 and V4 cut spacing. The nets
named there are mixed: the patch nodes' and the register block's, the repairs' buffers (``netN``), the spine beat, the
distributor's entry clocks, VDD and VSS beside the slices' pin edges, and the south-west slice's own pins.

.. image:: ../doc/images/grd_top_drc_route8.png
   :width: 60%

The run was stopped after its ninth pass, still falling by 4 to 10% a pass, to give its threads to the detailed route
of top-grt-14a (top-route-9), whose clock structure needs 58 hold buffers on the route instead of 1,728. It wrote no
final report, so the picture is of the report after the sixth pass.
