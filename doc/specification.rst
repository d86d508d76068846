GRD front end: specification
============================

The GRD front end is the tiling and gridding stage of a radio spectral imaging accelerator. It takes visibility records from
the correlator, sorts them by uv tile and grids each with a separable 8 x 8 kernel into a 32 x 32 patch of complex
accumulators. Eight identical slices do the work, one per fine channel. The top level steers records to the slices and merges
their patch streams onto one east port in tile order. A chip holds four such blocks, one per polarization product.

The block is built on ASAP7 with OpenROAD-flow-scripts at 1.0625 GHz (941 ps) in the slow corner (SS, 0.63 V, 100 C), as one
hardened slice (``grd_slice``) placed eight times and a top level (``grd_top``). The ports, formats, registers and reset rules
are in the interface document. This document explains how the block works and why it is sized as it is.

Overview
--------

======================  =======  ============================================================  ===============================
Unit                    Level    Job                                                           Storage
======================  =======  ============================================================  ===============================
West port               top      Registers the record port                                     flops
Distributor             top      Input FIFO, credit pool, steering by channel, epoch number,   16-record FIFO in flops
                                 marker hold and broadcast
Spine                   top      Pipeline registers that carry beats, status and the register  flops
                                 bus along the spine
Slice input             slice    Four-beat input FIFO and admission                            flops
Tiler                   slice    Scales u and v, finds tile, offset and phase                  pipeline flops
Bucket sorter           slice    Appends entries to up to 16 open buckets per epoch            4 x ``fakeram_256x64``
Gridder                 slice    Grids closed buckets in tile order into one of two patch      8 x ``fakeram_256x64``,
                                 buffers while the other flushes                               kernel tables in flops
Merger                  top      Merges the eight patch streams onto the east port             flops along the spine
Register block          top      Register port, clock crossing, register bus                   flops
======================  =======  ============================================================  ===============================

A visibility takes this path: west register, distributor, spine, slice input, tiler, sorter and a bucket write. Later, when
its epoch has closed and the gridder reaches its bucket, it is read back, gridded into a patch buffer, and the patch is flushed
through the merger to the east port.

Record path
-----------

Without contention a visibility is written into its bucket 13 cycles after the west register takes it:

=================  ======  ===============================================================
Stage              Cycles  Notes
=================  ======  ===============================================================
West register      1       Inputs straight into flops at the west edge
Distributor        2       FIFO write and read (flow-through when empty), steering
Spine              3       Three registers from the west end to the far column
Slice input        1       Boundary register; the four-beat FIFO is flow-through when empty
Tiler              3       Two multiply stages and one for tile, offset and phase
Sorter             2       Bucket lookup and allocation
Write              1       Bank write
=================  ======  ===============================================================

The ingest credits and the grid writer's bursts upstream assume this bound. The RTL asserts each unit's share of it.

Credits and in-flight limits
----------------------------

The sender holds at most 16 credits, and the distributor's FIFO holds 16 records, so the FIFO can never overflow. Every
accepted record returns one credit when it retires. The slice returns it for a visibility that is written or dropped, and the
distributor returns it for a marker once all eight slices have taken their copy. Several credits can retire in one cycle, so
the distributor keeps a count of credits owed and pulses ``rec_credit`` once a cycle while the count is above zero and the run
bit is set. A marker or a dropped visibility writes no entry but still returns its credit, so the west port never starves.

Between the distributor and each slice at most four beats are in flight, counted by an internal credit per slice. A slice
returns its internal credit when a beat leaves its input FIFO. The FIFO holds four beats, so a slice that must hold its input
never loses a beat that is already on its way, however long the spine.

Epochs
------

The distributor owns the epoch number D (3 bits, wrapping) and tags every beat with it. The rules are these.

1. A marker is held in the distributor until every earlier visibility has retired and no overflow report is outstanding. It is
   then tagged with D and sent to all eight slices, and D advances. So a marker always ends the epoch that holds all records
   before it.
2. A visibility that needs a 17th bucket or a 33rd chunk in its slice's open epoch E closes E in that slice at once. It goes
   into E + 1, and the slice sends an overflow report carrying E. The report leaves the slice no later than the visibility's
   retire pulse, on the same pipeline, so the distributor sees it before the visibility's credit.
3. The distributor acts only on a report for E = D. It sends a close command tagged D to every slice, ahead of any beat tagged
   D + 1, and D advances. A report for an older epoch is dropped: a marker got there first, or another slice reported the same
   epoch.
4. A slice closes its open epoch E on the first marker or close command tagged E. A visibility with an older tag goes into the
   open epoch.
5. A slice that closed E by its own overflow sorts into E + 1 at once, but shows E to the merger as closed, and hands its
   buckets to the gridder, only when the marker or close command tagged E arrives. The distributor sends exactly one such beat
   for every epoch, so that beat confirms E in the slice instead of being ignored.
6. The merger's ``epoch_done`` reaches every slice no later than it reaches the distributor.

Together these end one epoch, not two, when a marker and an overflow meet or when several slices overflow in one epoch.
Visibilities already in flight when an overflow ends an epoch land in the next one, so their epoch depends on timing, but
never crosses a marker.

Rules 5 and 6 came out of the epoch protocol model. Without rule 5, eight slices that each overflow the same epoch show it
closed before any report reaches the distributor, the merger finishes it, and the distributor's count of waiting epochs goes
below zero. Without rule 6, the distributor can count a finished epoch, send a marker and records, and make a slice that still
holds the finished epoch need a fourth closed directory.

A slice overflows at most once per distributor epoch. After its overflow of E, the records tagged E that can still reach it
are those in its input FIFO (4), in its tiler and sorter (5), and those that the distributor sends before the report arrives
(4, bounded by the internal credits), 13 in all. They need at most 13 new buckets in E + 1, fewer than its 16, and far fewer
chunks than its 32, so E + 1 cannot overflow before the distributor has closed E everywhere.

Each slice keeps directories for its open epoch and three closed ones, and the merger finishes epochs in order. The distributor
counts the closed epochs that the merger has not finished (U). It sends visibilities only while U is at most 2, so that one
more overflow still finds a directory, and markers only while U is at most 1. A stream of markers therefore slows the west
port down to the east port's pace instead of overrunning a queue. Three bits of epoch number cover the four epochs that can
be alive at once with room to tell old from new.

Tiler
-----

The tiler implements steps 1 to 3 of the gridding arithmetic in the interface document. The product of u (24 bits) and the
scale (18 bits) is split over two stages. The third stage finds the tile and the offset by dividing the 12-bit cell index by
24, and the phase by multiplying the 8 fraction bits by ``KERNEL_PHASES``. The bucket entry that it builds is 64 bits wide:

=========  =====================================
Bits       Field
=========  =====================================
[15:0]     Sample, real part
[31:16]    Sample, imaginary part
[36:32]    ou, first tap's patch column (1 to 24)
[41:37]    ov, first tap's patch row (1 to 24)
[45:42]    u phase
[49:46]    v phase
[63:50]    Zero
=========  =====================================

The first tap lies 3 cells below the visibility's cell and the last 4 above, and a patch starts 4 cells below its tile, so
every tap of a visibility whose cell lies in the tile falls in the patch (patch columns 1 to 31).

Bucket sorter
-------------

The four bucket banks form a store of 1024 entries, managed as 64 chunks of 16 entries with a free list, so a bucket is a chain
of chunks. The open epoch may use 16 buckets and 32 chunks. The other half of the store belongs to closed epochs, whose chunks
return to the free list as the gridder reads them, so in steady state sorting never waits for gridding. Each epoch's buckets are
kept sorted by tile as they open, so the gridder can take them in tile order without a sort.

When markers close epochs faster than the gridder drains them, the free list can run short before the open epoch reaches its
cap. The slice then holds its input: a visibility leaves the input FIFO only while the free chunks outnumber the visibilities
already admitted and not yet written or dropped. Each of those can need a new chunk, so every visibility inside the slice is
sure of one. (A rule that held only while fewer chunks remained than visibilities inside admitted one too many: with one free
chunk and an empty slice, two visibilities for two new tiles would both get in.)

Sorting writes have priority on the banks. The gridder needs one entry every 32 cycles and reads ahead into a small buffer,
so a lost cycle costs it nothing.

Gridder
-------

The gridder takes the buckets of the oldest closed epoch in tile order. For each visibility it loads the u and v kernel rows of
its phases, then runs 8 rows of 4 cycles, with two taps per cycle: (u, v) and (u + 1, v). So a visibility takes 32 cycles,
and visibilities follow each other without a gap.

A patch buffer is four banks. A cell's bank is ``{v[0], u[0]}`` and its address ``{v[4:1], u[4:1]}``. The two taps of a cycle
differ in u parity, so they fall in the two banks of the row's v parity. The read-modify-write takes exactly 4 cycles: the
bank samples the read address at edge k, the read register takes the data at k + 1, the sum register at k + 2, the write
register at k + 3, and the bank writes at k + 4. Rows alternate in v parity every 4 cycles, so in every cycle one pair of banks
reads while the other writes, and a row's last write lands before the next row of the same parity starts reading. Each
visibility starts on the row parity opposite to the last row of the previous one, and scans its rows upward or downward to do
so (its first and last rows differ in parity, so one of the two always fits). With this schedule no read meets a write in
flight to the same address, and the loop needs no bypass. The gridder pipeline model proves this, and the RTL asserts it.

Each buffer keeps a written bit for every cell in flops, 256 a bank and 2,048 a slice. The read-modify-write adds to zero
instead of the bank data on a cell's first touch, and the flush sends zero for a cell never written. After its last beat the
buffer clears its written bits in one cycle, so it needs no zero pass, neither between patches nor after reset.

The tap contribution is computed ahead of the sum stage in two multiply stages per product. A row's first product
(sample times the v coefficient) is shared by its eight taps.

The kernel tables hold ``KERNEL_PHASES x 8`` signed 16-bit coefficients per axis in clock-gated flops. A row is written through
the 128-bit staging row, by four register writes and then a commit that copies it into the chosen row in one cycle. A visibility
copies both of its rows into working registers when it starts, so it never sees a half-written row. The tables and the channel
scale have no reset, so a core reset alone keeps them.

Flush and merge
---------------

A full buffer waits for its grant, then flushes 256 beats of four accumulators, one from each bank at the same address. Each
slice publishes, through the spine, the state of its next patch in the merger's epoch: whether that epoch is closed in the
slice, whether it has patches left, the next patch's tile, whether it is ready, and whether it is the slice's last. The merger
control at the east end of the spine picks the lowest tile among slices with patches left (ties by slice index), waits until
that patch is ready and grants it. The choice is made on the way: each column's status stage keeps the better of its two
slices, and a status stage for the west and one for the east columns keeps the better of two columns, so only two candidates
reach the merger control. A candidate is compared by tile and then by slice index, so the winner does not depend on how the
stages pair the slices. The status takes as many cycles as before (column stage, half stage, selection register). It issues grants early by the slice's fixed latency to the east register, so bursts follow
each other without a gap. After the last patch of an epoch, or the single empty beat of an epoch without patches, it tells the
slices and the distributor that the epoch is finished.

The data path is an AND-OR chain along the spine. Slices drive zero unless they flush. Each slice column has a pipeline node in
the spine, into which the column's two slices feed together with the node to the west. From a slice's bank read to the east
pins:

==========================  ===================  =====================
Stage                       West column (0)      East column (3)
==========================  ===================  =====================
Bank read                   1                    1
Slice output register       1                    1
Merger nodes                4                    1
East register               1                    1
Total                       7                    4
==========================  ===================  =====================

All are within the 8 cycles that the grid writer's bursts assume.

Throughput
----------

A slice grids one visibility every 32 cycles, and the east port sends a patch in 256 cycles. The requirement bounds the
time of an epoch by the longer of 32 cycles for each visibility of its busiest slice and 256 cycles for each of its patches.
With eight slices gridding alike, the gridders set that bound while the closed buckets of the epoch, over all eight slices,
average at least 64 visibilities, and the east port sets it below that. The block meets the bound where each slice's buckets
keep its gridder busy while the merger sends the patches that come before the slice's own. Where they do not, slices wait
for buffers, epochs grow, and the workload run misses the bound. The miss is listed in ``signoff/pending``.

A slice has two patch buffers, and its buckets take them in turn. A buffer is free for the next bucket once the merger has
granted its patch and the flush has read the last row pair that the patch's taps reach (rows ov to ov + 7 of each
visibility; the slice drives zero whenever it does not read). The merger grants patches in tile order over all eight slices
and waits until the lowest one is ready, so a slice can grid at most two patches ahead of the merger. When its epoch holds a
long bucket and several short ones, the slice grids the short ones quickly, fills both buffers, and then waits while the
merger sends the other slices' patches of the same and lower tiles. The next epoch's long bucket starts only when one of its
buffers is free, so its gridding follows those merge rounds instead of overlapping them. Where the slices' tiles differ, the
merger also waits for a long bucket that stands before other slices' short patches in tile order, and those slices cannot
start their own long buckets meanwhile.

Take one bucket of 300 visibilities and four of 8 in every slice, on the same tiles. An epoch takes 16,018 cycles, against
10,624 for the busiest slice's gridding and 10,240 for the east port. The next epoch's long bucket takes the buffer of the
slice's third short patch, which the merger sends after the eight long patches and two rounds of eight short ones. So the
epoch is 9,600 cycles of gridding the long bucket, 6,144 for three rounds of eight patches, 256 for the slice's own third
short patch and 18 of the merge loop's latency. In the workload run each slice waits for a buffer for 13.53 cycles per
visibility, and the east port is idle for 5,778 cycles of each epoch, nearly all of them waiting for slice 0's long patch
(``make accounting``).

One short bucket costs little. The slice's next long bucket then waits for the buffer of its long patch, which is free 274
cycles after that bucket's last gridding cycle, while a short bucket of 8 grids in 256. With buckets of 200 and 8 an epoch
takes 6,674 cycles for 6,656 of gridding. Longer short buckets cover the latency, and with 100 and 28, or 96, 48 and 48, the
block holds 32.00.

The table gives cycles per visibility per slice in steady state, from the spacing of epoch ends on the east port, in the
workload run with each layout (run throughput-2). "Same" puts every slice's buckets on the same tiles, "rotated" turns slice
k's list by k places, and "random" gives each slice and epoch a random first tile.

=============================================  ========  =======  ==============  ===========
Buckets per slice and epoch                    Tiles     Average  Measured        Requirement
=============================================  ========  =======  ==============  ===========
One of 64                                      same      64       32.00           32.00
One of 64                                      random    64       32.06 to 32.08  32.00
100 and 28                                     same      64       32.00           32.00
96, 48 and 48                                  same      64       32.00           32.00
120 and 8                                      same      64       32.14           32.00
128, 32 and 32                                 same      64       33.43           32.00
176, 8 and 8                                   same      64       41.43           32.00
200 and 8                                      same      104      32.09           32.00
200 and 8                                      random    104      43.47           32.00
300 and four of 8 (the workload run)           same      66.4     48.25           32.00
300 and four of 8                              rotated   66.4     65.59           32.00
300 and four of 8                              random    66.4     51.65           32.00
100, 100 and four of 8                         same      38.7     55.25           52.97
100, 100 and four of 8                         rotated   38.7     56.86           52.97
Eight of 13                                    same      13       157.54          157.54
Slice 0 300 and four of 8, others one of 64    same      65.0     37.48           32.00
Slice 0 200 and 8, others one of 64            same      72.9     32.09           32.00
=============================================  ========  =======  ==============  ===========

On baseline-major tracks at scales 1.00 to 1.07 (two baselines of 72 steps an epoch, moving 0.004 to 0.174 cells a step, 12
epochs for each of 12 seeds and speeds), the closed buckets average 45.5 to 66.2 visibilities and the block gives 32.65 to
51.10 cycles per visibility against 32.18 to 44.98 required, 1.5% to 36% over. The reference model's schedule
(``model/grd_model.py --figures``) agrees with the RTL to within 0.2% on the layouts it covers, and over 40 epochs of 160
steps of the tracks at the bring-up scales (buckets of 116.5 on average) both give 33.07. With uneven buckets the west port
takes fewer records than one every 4 cycles (one every 6.03 cycles in the workload run).

The design is not changed for this. Closing the gap would need a slice to grid further ahead of the merger than two buffers
allow, or a merge order that does not wait for one slice's long bucket. An earlier change moved each buffer's release from
the end of its 256 flush reads to the last written row pair (throughput-1, commit 1063136), which took the previous
workload, on tracks with buckets of 65.83 on average, from 32.46 to 32.00.

A run with small buckets reports ``patch_cycles``, the east port's cycles per patch.

Register block
--------------

The register port is a four-phase handshake on ``reg_clk``. The request is registered first on ``reg_clk`` by a flop under
``reg_rst_n``, and ``reg_ack`` comes from a flop under the same reset, so nothing crosses while the register side is in reset.
Request and acknowledge each cross through a two-flop synchronizer. Address, data and direction are held stable while the
request is up, so they cross as qualified data. On the core side a pipelined register bus runs along the spine, and each slice
decodes its own window from a tied ``slice_index`` input and answers exactly 2 cycles after the access reaches its pins.
Every slice but the addressed one drives zero, so each column's answer stage takes the OR of its two slices, and the register
block the OR of the four columns.

The register side keeps ``reg_ack`` high until ``reg_req`` falls, even if the core side is reset meanwhile, so the master always
sees a clean handshake. The core side acknowledges only out of reset, so a request waits through a core reset. The register
side learns of a core reset from a reset synchronizer on ``reg_clk``, which catches a core reset of any length, followed by a
plain two-flop synchronizer. Its state machine decides on that level in several flops at one edge (state, request and
``reg_ack``), so the level must change only at a ``reg_clk`` edge. Taken straight from the reset synchronizer, whose output
falls with the pin, a fall inside an edge's capture window could leave those flops in a mixture of the two next states, some
of which hang the port until ``reg_rst_n``. With the second synchronizer the port sees the reset at the second or third
``reg_clk`` edge after the pin falls. The interface document lists the outcomes of a reset of either side during a
transfer.

Clocks, resets, scan and clock gating
-------------------------------------

There are two clocks, ``core_clk`` at 941 ps and ``reg_clk`` at 8 ns, asynchronous to each other. Shift mode runs both at
10 ns with ``scan_en`` and ``test_mode`` set.

Every control flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. Data pipelines, kernel
tables and the channel scales have none. Each reset pin enters a two-flop synchronizer in its own domain, with asynchronous
assertion and synchronous release. The synchronized core reset is pipelined to the slices by three registers. The minimum reset
lengths in the interface document cover these stages and the clear behind them.

Clock gates are ICG cells behind the ``grd_clock_gate`` wrapper, instantiated in the RTL: kernel tables, tiler stages, gridder
working registers, flush output registers, merger nodes and the register block. Their test enable is ``test_mode``.

Scan is full scan. The flow swaps plain flops for SDFH scan flops by an odb script after the floorplan, and stitches chains by
location after global placement, per clock domain, with no chain ending on a synchronizer's first stage. A slice has two chains
with ports in its RTL; the top adds three chains for ``core_clk`` and one for ``reg_clk``.

The scan ports carry data only while shifting. With ``scan_en`` at 0 a scan input reaches only the scan input of its chain's
first flop, which then takes its D input, so the top's constraints give the scan port paths of the functional mode ten periods
of their clock, with the hold check kept on the launch edge. Before this the functional mode timed them at the core period, and
the scan outputs of the slices, which leave a slice about 704 ps after its clock pin, missed by up to 345 ps at the top's north
edge (top-grt-12c). The bench drives ``scan_in`` with random values in every run, so its checks on the netlists show that no
register takes them.

Floorplan
---------

Utilization here is standard-cell area after the scan swap over the core area minus the SRAM footprints. Slices start at 53%.
A ``fakeram_256x64`` is 16.72 x 42.0 um with all its pins on one edge on M4.

The plan had a slice of about 99 x 155 um. The measured cell area (see Size) needs about 21,600 um2 of core at 53%, so a
slice as wide as its row of SRAMs (98.9 um) would be 218 um tall, and the block 440 x 455 um, taller than wide. So the outline
is solved for both at once: w (h - 0.27) must equal the core area and h = 1.5 w + 6.5 um (derived below), which gives a slice
of 117.9 x 183.1 um and a block of 515.7 x 386.1 um (ratio 1.336). The outline was computed from the first synthesized netlist and is frozen with the RTL (117.936 x 183.072 um); the outline
script reports the utilization that each later netlist gives in it (53.2% on the frozen RTL).

Inside the slice the twelve SRAMs stand in three rows of two facing pairs, pins towards each other across a 10 um channel, with
a 12 um strip between the pairs. The SRAM grid is centred across the slice, so a logic column of about 9.5 um runs along each
side, and a logic band of about 56 um runs along the pin edge. The pair row nearest the band holds patch banks 0 and 1, the
next row banks 2 and 3, and the outer row the four bucket banks. Each patch pair is bank k of buffer A facing bank k of buffer
B, and that bank's read-modify-write logic and written bits sit in their channel, so the accumulate loop stays local to its
bank. The tiler, sorter control, kernel tables and tap multipliers sit in the band, the strip and the side columns.

The block is two rows of four slices with 12 um channels and 4 um margins: 4 w + 3 x 12 + 8 um wide and 2 h + 12 + 8 um tall for
a slice of w x h, so 4:3 with the long side west to east needs h = 1.5 w + 6.5 um. Every gap is a channel of at most 12 um: the spine between the rows, three channels between slice columns,
and a 4 um margin at each edge. South-row slices are mirrored (MX), so every slice's pin edge faces the spine. The top's cells
sit in the spine, the channels and the margins: the west port registers in the west margin, the distributor at the west end of
the spine, a merger node in the spine at each slice column, the merger control at the east end, the east port registers along
the east margin beside their pins, and the register block in the middle. The record and patch buses run west to east partly in
the spine and partly over the slice rows on the top's M6 tracks, with their pipeline registers in the spine and channels.

Slices use M1 to M6, the top M1 to M7, and M8 and M9 carry power only. One M7 track in five over the block stays empty for
the chip's nets, and one M6 track in five over each slice is left to the top. With a reserved track every 0.32 um, no strap
wider than the minimum fits between two of them, so power on M6 in a slice and on M7 at the top is built from minimum-width
wires on free tracks. Clock trunks above the leaf clusters run on M5 and M6 in a slice and on M6 and M7 at the top. Cells with
six or more signal pins get one site of padding on each side. A build-time rule script adds these rules to a run-time copy of
the kit and tightens nothing else.

Wire plan
---------

The first routed top (top-route-3) counted 570 to 810 top nets across every vertical cut between the west and east ports,
and its global route overflowed in and next to the spine. The spine holds far fewer horizontal tracks than that, while the
reserved M6 tracks over the slice rows stayed empty. So the top's long buses have assigned regions, and the placement makes
each net's shortest route its assigned one.

Capacity of each region for the top's wires, by track count, and after the global router's layer cuts (M2 50%, M3 35%, M4 to
M7 25%):

=================================  ===========  ===============================================================
Region                             Direction    Tracks
=================================  ===========  ===============================================================
Spine (11.8 um)                    west-east    M2 262 (seven a cell row, one under the rail), M4 246, M6 130
                                                (the top's M6 straps take 12 of every 40); about 410 in all,
                                                about 370 on the router's grid after the cuts
Over a slice row (183.1 um)        west-east    572 reserved M6 tracks (one in five); the router models about
                                                two a routing cell, and none where the slice's M6 supply pins are
Over a slice column (117.9 um)     north-south  M7 1,842 less the reserved fifth (368) and the power wires (92):
                                                1,382, about 1,040 after the cut
Channel (12 um)                    north-south  M3 333, M5 250, M7 150 (after its reserved fifth); about 510
                                                after the cuts
Margin (4 um)                      north-south  about 170 after the cuts
=================================  ===========  ===============================================================

Demand by function, in wires across a vertical cut, and the assigned region. Bands are counted from the spine edge of the
slice row. A band gives every bit its own row pair (0.54 um), so each bit has a reserved track, and buses whose spans
overlap take rows of their own.

==========================  =====================  ==========================================================================
Function                    Wires across a cut     Region
==========================  =====================  ==========================================================================
Patch chain                 256 data, 3 control,   Spine. Each slice's 256 patch pins spread over the middle of its pin edge, so
                            3 merge windows per    the node logic of every bit sits below its pin pair and the chain runs evenly
                            column                 along the spine.
Records                     85 beat, 6 valid       North row, band 1 (1 to 49 um). The west stage and column 0 stay with the
                                                   distributor at the west end. The near stage of column 1, the middle stage
                                                   and the column stages of columns 1 to 3 sit in the channel west of their
                                                   column, each bit on the row of the beat bit that feeds it.
Register requests           46                     North row, band 2 (52 to 77 um), from the register block in the middle
                                                   channel to each column's stage, one row per bit shared by all four.
Register answers            33 per column, at      South row, band 3 (1 to 37 um). Column 0's stage is in the channel east of
                            most 66 per cut        it, column 1's in the middle channel, columns 2 and 3 in the channel
                                                   between them, column 3 on rows of its own.
Credits and overflow        12 per column, 48 to   South row, band 4 (40 to 66 um): each column's 12 bits on rows of their own
returns                     the west end           in the channel west of it, the middle stage in the middle channel and the
                                                   west stage in the west margin on the rows of their inputs.
Status and grants           23 per status stage,   South row, band 5 (69 to 113 um): column stages next to their slices' east
                            3 grants per column    ends, the half stages in the middle channel and the channel west of column
                                                   3, the grants from the merger control, each on rows of their own.
Clock, resets, scan         about 30               Spine and middle channel.
==========================  =====================  ==========================================================================

The east margin holds only the east port's registers beside their pins, so column 3's stages sit in the channel west of it,
and its drops to the slice pins run about 110 um over slice 3. So the spine carries about 300 wires of its 370, and each
slice row at most about 180 of its 572 reserved tracks. The wires between two registers of a band run straight over the
slices. The wires from a channel register down to the slice pins, and the record beat's climb from the west end over slice
0, are L-shaped, and either leg order is as short, so they rely on the router to prefer the slice side, where M7 is nearly
free, over the spine. That is a weakness of the plan: when the patch chain's inverters were moved into the channels on rows
of their own (top-grt-6d), the router took the spine and channel legs for most chain wires at 10 iterations. With the flow's
30 iterations the spine clears, and the overflow that is left (1,921 in top-grt-6c) lies on a few rows over column 1 whose
routing cells hold one or two reserved M6 tracks. The registers are placed by ``flow/scripts/top_wire_plan.tcl`` after global placement, found by their
instance names, and it stops if a register would land more than one row pair from its row. ``scripts/wire_plan.tcl``
counts the placed top's nets across each cut by function.

The placement keeps to the plan around the registers as well (top-grt-8). Global placement does not keep the buffers of its
trial repairs, which stood between cells that the plan then moved. The inverter on each band register's output and the gates
before its data input go to the register's row in its strip. The placement stage's repair puts a long wire's repeaters on the
straight line between its pins, over a slice; each such cell goes beside its driver instead, on the driver's row in its
strip or next to it in the spine, so every long wire leaves its source on the source's own row (moved along their rows to
the nearest channel, the repeaters opened wires on rows that other buses' bits own). The top's scan chains walk each
channel and each column's spine as a region, rather than stripes across a third of the block that linked band registers in
neighbouring channels on the band's own tracks. With these the flow's global route falls to 261 of overflow after its 30
iterations (top-grt-8d, from 988 in top-grt-7), all of it in the spine of column 0 and within 10 um of it, where the
distributor, the west port and the record west stage sit. Twice the iterations do not close it (top-grt-8f: the report fell to one
routing cell after 45 and 50 iterations and the route ended at 273 after 60).

Most of that overflow is added by the router's layer assignment after its two-dimensional route, on M6 and M7, which the
clock nets above the leaves must take. With each gated clock tree in one level (clock distribution), M6 cut 16% as the
router's log asks and only the repair's single-input cells moved beside their drivers (other cells that global placement
left over a slice go to detailed placement), the flow's global route ends at 103 (top-grt-10f, 123 on a fresh build; 119
with M6 cut 20%, top-grt-9h). Its M6 guides are densest in the spine of column 0, where 430 to 460 nets cross each cut.
The router's two-dimensional stage counts every layer's capacity for every net, so it sends the clock nets through that
spine with the signals, and only the layer assignment finds its M6 full: with the clock nets above the leaves allowed on
M4 to M7 the route ends at 28, on M2 to M7 at none, but the router then lays the trunks on the lowest layers it may, and
their share of guide length on M6 and M7 falls from 86% to about 19%, far below the rule's 90% (top-grt-10). Copies of
the clock gates along their registers, the slice's M6 supply ports left out of the router's model, and column 0's record
stages placed under the slices' record pins all did worse (top-grt-9c, top-grt-10). The flow therefore routes on with
the overflow allowed, and detailed routing must end without violations. What is left to lower is the demand across the
spine of column 0 itself, where the distributor's own nets and 359 hold buffers stand (132 of them for the west port's
84 registers, whose hold need at the fast corner comes mostly from the 5% derates on the clock insertion).

Port buffers stand at their ports. The placement stage moved every one-input cell over a slice beside its driver, port
buffers too, so the buffer of a slice's scan output stood at the slice's pin and drove the wire to its north port alone
(430 um for ``scan_out[6]``). With each one-input cell that drives an output port placed at its port, the repairs buffer
that wire, and the flow's global route ends without overflow on a fresh build (top-grt-12c, from 123 in top-grt-10l).
One run does not close the target, since the route has swung from 0 to 463 with small changes of the clock tree before.

The global route stage runs in two steps: the flow's stage routes without its repairs and keeps its database, and a
session of its own reads the route back from its guides, tunes the clock delays on the route's parasitics (clock
distribution) and runs the stage's repairs. Started so, the repairs take about 20 minutes; in the flow's own stage the
router reworked its whole grid for each repaired net, about 2.5 hours in all (top-grt-11, top-grt-12).

Detailed routing does not yet converge on this plan. After its first pass on top-grt-12b's route the router counts
929,205 violations, and two thirds of the markers in its report lie within 20 um of the west edge between the slices of
column 0 (top-route-4): the west port's 98 pins span 37 um of the 4 um west margin around the 11.8 um spine, and its
registers, the distributor's west end and 636 hold buffers (top-grt-12c) stand there. On the route without overflow of
top-grt-12c the first pass leaves 129,060 and the sixth 42,055, three quarters of them in the spine of column 0 west of
x = 60 um (top-route-5): the demand there, not the global route's overflow, is what detailed routing cannot place.

That demand was local. Placed at a target density of 60%, the distributor's FIFO entries and read multiplexers stood in
the spine of column 0 with that column's patch node, and with the repairs' buffers that part of the spine ended 91 to 95%
full; most of the markers there were on the distributor's own nets. The top is therefore placed at a target density of
30%, which spreads the distributor along the spine, into the west margin and into the channel east of column 0. The spine
of column 0 then ends 66 to 83% full, the global route still ends without overflow, and the detailed router's passes
fall from 67,119 after the first to 6,158 after the sixth and 4,299 after the eleventh (top-grt-13, top-route-6). More than half of what is left lies at
the foot of the middle channel, where the register block stands among the north pins' nets, and most of the rest where the
spine meets the channel east of column 0 and beside the west port. The price is in the clock: spread out, the
top's registers arrive over 245.5 ps on the route instead of 186 ps, the latest in the channel east of column 0, until
the top's clock is fed by place (see Clock distribution). Keeping the foot of the middle channel clear during global
placement then moves the register block into the spine, and the detailed router's passes fall to 2,603 after the sixth
(top-grt-13f, top-route-8), now gathered at the foot of each channel and beside the west port.

Narrower buses came first. The record beat used to run from the west end to a middle stage and back out to the western
columns, so the western cuts carried its 85 bits twice; the status of all eight slices (8 x 18 bits) and their answers
(8 x 33 bits) ran side by side to the merger control and the register block. The one-pass record spine, the status stages
that keep only the better candidate, and the answers ORed per column took about 300 wires off the worst cuts without
changing any latency.

Clock distribution
------------------

``core_clk`` enters at the middle of the north edge, runs down the middle channel to the spine and along it, and drops to each
slice's clock pin at the middle of its pin edge. The top's own leaf clusters are delayed to match a slice's insertion delay,
so that skew across the hierarchy stays within 100 ps.

The 100 ps of skew allowed per domain across the hierarchy is shared out between the levels, like the drop:

=====================================================  ==========  ================================================
Part                                                   Budget      Measured by
=====================================================  ==========  ================================================
Inside a slice, among its own registers and SRAMs      50 ps       slice clock tree report, sign-off clocks check
Between the eight slice clock pins                     30 ps       top clock tree report
The top's registers against the slices' mean arrival   20 ps       flat timing across the hierarchy
=====================================================  ==========  ================================================

Flat timing (both levels' netlists and parasitics) measures the sum. Insertion is kept short as well, because the 5% derate
on about a nanosecond of it costs about 50 ps of every path whose launch and capture clocks part early.

The top's own registers are fed by place. Every core_clk clock pin of the top belongs either to a column of the spine or
to a strip of a channel or margin north or south of the spine, cut into groups of at most 80 um. Each clock gate is
copied for every further place or group of its registers, so that a gate clocks registers of one group only and stands
at their centre, held there while the tree builder runs. Each group has a feed for plain registers and one for gates,
and the feeds of a spine column or of a strip hang on one drive at the nearest point of the trunk. For a channel that is
the spine split at its foot, one stage above the column taps. Delay that the top's registers need to reach the slices'
insertion is added first before the drives, where the feeds of one strip share it, and then before the feeds and gates.

Below each gate and feed the tree builder's tree keeps one level: the buffer at the gate drives the leaf buffers itself
over one net. The global router keeps clock nets above the leaves on M6 and M7. The distributor's 16 FIFO entries used
to have one gate each, with registers over the spine of column 0, the west margin and the channel east of the column;
the tree builder then put the gate at the centre of them, and its single gated net reached the leaves in the channel
about 140 ps after those beside it (top-grt-13f).

The clock tree stage balances against its own wire estimate, which holds only where the route follows it, so the global
route stage tunes the clock again on the route's parasitics with the same measures: delay before each column buffer
until every slice clock pin arrives with the latest, then delay at each drive, feed, clock gate and leaf buffer whose
registers arrive before the target (``flow/scripts/top_clock_balance.tcl``). Delay can be added or taken off before a
pin, but a late tree cannot be made faster that way, so the structure must reach every place early.

==========================================  ==============================  ==============================
On the route, slow corner, without derates  Feeds per column (13f)          By place (14a)
==========================================  ==============================  ==============================
Slice clock pins                            319.5 to 328.9 ps               263.6 to 271.1 ps
Top's registers                             581.4 to 799.5 ps (218.1 ps)    551.0 to 599.1 ps (48.1 ps)
Top's registers within 20 ps of target      1,988 of 4,697                  4,184 of 4,697
Hold buffers added by the route stage       1,728                           58
==========================================  ==============================  ==============================

The top's registers are not yet within their 20 ps on the global route: 513 of them arrive up to 36 ps late
(top-grt-14a). Flat timing of the routed top gives the sum, with both levels' netlists and extracted parasitics: on the
top built from the present RTL (top-route-10) core_clk reaches the 69,017 registers of both levels at 583.0 to 647.6 ps
at SS, a skew of 64.5 ps, and over 58.6 ps at FF, within the 100 ps; reg_clk spreads over 13.7 ps. On top-route-9 it was
98.7 ps at SS.

Power
-----

A slice has M1 and M2 rails and M5 and M6 straps, which also cross its SRAMs. The top reaches them from M7 and adds an M8 and
M9 mesh fed from the chip's bumps. Each SRAM is budgeted at 3 mW. With 96 SRAMs (288 mW) and about 150 mW of logic, the
block draws about 0.6 A at 0.7 V. The static drop budget of 2.5% is shared between the levels, since their drops add: 0.5%
inside a slice and 2.0% at the top. Where an SRAM's Liberty power at the workload is below 3 mW, sign-off adds the difference
to each instance. The ``fakeram_256x64`` view gives 1.345 pJ on each clock edge, about 2.86 mW with its clock running every
cycle at 1.0625 GHz (the SRAM clocks are not gated), and a few microwatts on its other pins, so 0.15 mW is added to each
instance in the slice's sign-off configuration.

The power and drop analysis of both levels takes its switching activity from the testbench's workload run
(``+test=workload``), in which every slice grids 10,624 of the 16,018 cycles of each epoch. That is the sign-off command's
default run for power, so neither configuration names another.

Timing budgets
--------------

A stage has about 740 ps of logic and wire: 941 ps less 28 ps of setup uncertainty, about 140 ps of scan-flop clock-to-output
and setup at the slow corner, and 5% derate. An SRAM read costs about 240 ps of it (a typical-only view derated by 10%), so
SRAM outputs go straight into a flop, and multipliers take two stages. The port budgets leave about 490 ps from the west pins
to the first flop, 440 ps from the last flop to the east pins and 530 ps to ``rec_credit``, so those flops sit at their edges.
Slice ports are registered on both sides of the boundary.

Size
----

=====  ========================  ===============================================================================
Level  Planned cells             Main parts
=====  ========================  ===============================================================================
Slice  26,000                    Kernel tables about 4,000 at 8 phases, tap multipliers 4,000, tiler 2,500, sorter
                                 2,500, four read-modify-write units 3,200, control, flush and bus
Top    14,000                    Merger nodes 5,000, distributor 3,500, merger control 1,500, register block 2,000
=====  ========================  ===============================================================================

``KERNEL_PHASES`` moves the size most, since each phase adds 256 table flops and their read multiplexers to a slice. It accepts
4 to 16, and throughput does not depend on it.

The first synthesis of the whole RTL at 8 phases (flow synthesis of the slice, hierarchical, ``-noabc``) counted 58,777 cells
in a slice, 7,640 um2 of standard cells and 8,260 um2 of SRAM. The top's own logic came to about 8,200 cells in a check
synthesis of its units. The slice is about 2.3 times its planned size. Most of the difference lies in three parts that the plan
underestimated: the 2,048 written bits with their eight 256-entry lookups (about 17,500 cells in the four read-modify-write
units), the six tap and row multipliers of two stages each (about 10,900), and the kernel tables (8,400 at 8 phases). None of
them can shrink without changing the function.

The size rule is to choose the phase count that comes nearest to 26,000 cells a slice. Halving the tables at 4 phases saves
about 4,200 cells, and 16 phases would add about 8,400, so ``KERNEL_PHASES`` is 4. It is set once, in the package
``grd_params_pkg``, which both the slice and the top's PARAMS register read, since the top instantiates the hardened slice
without a parameter override. A slice then holds about 54,500 cells and
the block about 445,000, twice the planned 222,000. The floorplan below is derived from the measured area, not the plan's.

Verification
------------

The epoch, credit and merge protocol and the gridder's read-modify-write loop are model-checked in Murphi (``make model``); the
document "GRD front end: protocol models" gives what each model holds and leaves out, and what it found. The Python reference
model follows this specification bit for bit and writes the golden cases in tests/cases. The self-checking testbench drives the
top level only through its ports, from the interface document, with these runs:

===============  ==============================================================================================
Run              What it covers
===============  ==============================================================================================
workload         One bucket of 300 and four of 8 per slice and epoch on the same tiles, the eight channels in
                 turn, four epochs; ``vis_cycles`` from the spacing of epoch ends after the first two, the east
                 port's busy and idle cycles, the average closed bucket; the activity for power
small_buckets    Buckets of a few visibilities, so the east port limits; ``patch_cycles``; visibilities in tile
                 corners, so that both buffers of every slice write their first and last patch rows and columns
markers          17 markers and 17 off-grid visibilities in a row; every credit back at idle
overflow         17th bucket, 33rd chunk, two slices overflowing together, a marker right after an overflow
hold             Free-chunk hold with visibilities in flight, one free chunk and two new tiles, the epoch limit
kernel           Every row below ``KERNEL_PHASES`` of both tables committed in slice 4 and read back, and one
                 visibility on each u and v phase, every patch compared; then kernel rows rewritten during
                 traffic, where each visibility uses the old or the new row whole
regs             Every register, unmapped addresses, a counter read while it counts
reset_core       First resets alone at their minimum lengths; core reset alone in mid-traffic, an access in the
                 first cycle after it, kept kernel and scales; twelve core resets falling 0.3 ns before a
                 ``reg_clk`` edge of a staging write, at least one of them with an acknowledge in flight
reset_reg        Register reset alone in mid-traffic with a request presented, an access in the first cycle after it
reset_min        First resets together at their minimum lengths; both resets at their minimum lengths, alone and
                 together, in each cycle of a register transfer
golden           The reference model's golden case, every east beat compared
===============  ==============================================================================================

The fixed latencies and the gridder's no-hazard schedule are RTL assertions, which every run checks.

The sign-off bench elaborates the design only at the package's phase count, so ``make phases-sim`` builds the same testbench
in Verilator from a copy of the RTL set to 16 phases and runs kernel, regs and golden there (golden against
tests/cases/golden_p16.hex from the reference model). ``make reg-port-sim`` tests the register port alone in Icarus: a core
reset falls at each ``reg_clk`` edge of a transfer, every flop that samples the fall at that edge takes either value in every
combination, and each access must then end with one of the outcomes in the interface document. With the port's core-ready
synchronizer bypassed the same test finds hung ports, and the target requires that it does. Both run in CI.

Resets
~~~~~~

Each reset requirement of the interface document is shown by these runs. A register transfer lasts 84 to 94 core cycles from
the rise of ``reg_req`` to the fall of ``reg_ack``, and the sweeps in reset_min cover 96.

===================================================  ===========  ==============================================================
Requirement                                          Run          How
===================================================  ===========  ==============================================================
Core reset alone in mid-traffic                      reset_core   40 cycles while 180 visibilities flow to four slices, with a
                                                                  register read presented; then no patch or credit, CONTROL
                                                                  zero, kernel and scales kept, new traffic gridded exactly
Register reset alone in mid-traffic                  reset_reg    While three epochs are gridded, with a write of CONTROL.run
                                                                  presented; the traffic drains with every patch and counter
                                                                  checked
                                                     reset_min    Twelve register resets across writes while traffic runs
An access in the first cycle after a core reset      reset_core   A read of CONTROL raised at the first ``reg_clk`` edge after
                                                                  ``core_rst_n`` rises, then a staging word written and read
An access in the first cycle after a register reset  reset_reg    A read of ID, and a write of a staging word, raised at the
                                                                  first ``reg_clk`` edge after ``reg_rst_n`` rises
Minimum lengths, alone, from the start state         reset_core   ``reg_rst_n`` for 8 cycles alone while the core runs unreset,
                                                                  then ``core_rst_n`` for 16 cycles alone
Minimum lengths, together, from the start state      reset_min    Both from time 0, released after 16 and 8 cycles
Minimum lengths in each cycle of a transfer          reset_min    Core reset alone in each of the 96 core cycles after the
                                                                  request rises; register reset alone, and both together, once
                                                                  in each ``reg_clk`` cycle of a write (steps of 7.5 ns); every
                                                                  word written across a reset reads back
No transfer taken while its logic is in reset        every run    The east monitor fails on a credit pulse or patch beat from the
                                                                  first ``core_clk`` edge that sees ``core_rst_n`` low; the
                                                                  register monitor fails on ``reg_ack`` high while ``reg_rst_n``
                                                                  is low, or rising at the fourth or a later ``reg_clk`` edge
                                                                  after ``core_rst_n`` fell while it is still low
                                                     reset_reg,   A request presented during a register reset, and one during a
                                                     reset_core   core reset, waits for the reset's end
===================================================  ===========  ==============================================================

The start state is all zeros in the sign-off command's bench runs, and three random ones and all ones in its gate runs.

From a random start state nothing is judged before reset has acted. The reset registers between the pins and a module (the
slice's boundary register among them) have no reset of their own, so from a random start they can show a module a low of up to
six cycles (two synchronizer stages, three pipeline stages and the slice's register) before the pin's reset arrives. The top's
modules therefore arm their assertions only once their reset input has been low for 8 consecutive cycles (4 on ``reg_clk``),
which a real reset of the minimum length always gives and a random start never does (a counter and a flag for simulation only,
with no load in synthesis). The slice's modules still arm on the first low, because the slice's RTL is frozen with its routed
database, so an RTL run from a random start with slice assertions needs ``+verilator+noassert``. Each of the testbench's port
monitors starts once the first reset of its domain has lasted the minimum length in the interface document. In the sign-off
command's gate runs of the slice, the slice is its netlist and carries no assertions, and the top's modules are RTL.

Workload accounting
~~~~~~~~~~~~~~~~~~~

The workload run measures its figures between the ends of epoch 1 and of its last epoch on the east port (epochs 2 and 3),
in which every slice has 664 visibilities. Besides ``vis_cycles`` it prints the east port's busy and idle cycles in the
window (``east_busy_cycles`` and ``east_idle_cycles``, which add up to the window) and the average size of the closed
buckets of those epochs (``bucket_visibilities``).

Where each slice spends the window can only be seen inside it, which the sign-off bench must not reach. A wrapper of the
testbench, tests/cases/grd_tb_accounting.sv, reads the slices' and the merger's state and runs outside sign-off with
``+test=workload``. In every cycle each slice is in one state, taken in this order:

=============  ========================================================================================
State          Condition
=============  ========================================================================================
Gridding       The slot counter runs, 32 cycles a visibility
Switching      The entry register holds a visibility that has not started yet
Buffer wait    The head of the sorter stream opens a bucket, and the buffer it needs is not free
Input wait     The stream is empty and the reader has no closed epoch, or the head is an empty-epoch token
Switching      Any other cycle, in which the reader fetches the first entries of a bucket
=============  ========================================================================================

The wrapper prints each state in cycles per visibility, averaged over the slices (``vis_grid_cycles``,
``vis_buffer_wait_cycles``, ``vis_input_wait_cycles``, ``vis_switch_cycles``), so the four add up to ``vis_cycles``. For each
slice it also gives the buffer wait spent before the waited-for buffer was granted and the idle cycles after its last
visibility, and for each idle east-port cycle the slice whose patch the merger waits for. It fails unless every slice grids
exactly 32 cycles for each of its visibilities over the whole run, and unless its count of idle east-port cycles equals the
bench's.

RTL freeze
----------

The RTL was frozen at commit bc7f656, the first at which the sign-off command's gate runs pass. From then on coverage is part of
CI. The slice's RTL changed once after it, for throughput (Throughput, commit 1063136).

The top's RTL changed once after the freeze, for the wire plan, because the first routed top's global route overflowed 38,220
with 570 to 810 nets across every cut (top-route-3): the one-pass record spine, the status stages that keep only the better
candidate, and the answers ORed per column (commits 286026c and 2c1b85d, and a50a317, which only rewrites the status half
stages' connections so that Icarus elaborates them). No latency and no port changed. The bench, coverage and mutants were run
again on it and pass, with the same figures as before (vis_cycles 32.46 on the workload run of that time, mutants 29 of 30 and 20 of 20), and equivalence of
that RTL with the top's netlists is the sign-off command's. The freeze of the top's RTL moves to commit a50a317. A second change
followed, in the arming of the top modules' assertions only (see Verification), because from a random start two gate runs of
``reset_core`` stopped on the distributor's credit assertion (slice-signoff-3). It adds no logic to the netlist. With it the
slice's gate runs pass on the slice's netlists of slice-eco-2 (22 of 22), and the bench passes 15 of 15.

The top's RTL changed a third time for two faults (run record rtl-fix-1). The top had a ``KERNEL_PHASES`` parameter that
reached the PARAMS register but not the slices, so at any phase count but 4 the block gridded with the wrong kernel rows. The
phase count now comes from the package ``grd_params_pkg``, which the slice reads for its parameter's default and the top for
PARAMS, since the sign-off command takes a hardened block only without a parameter override. At 4 phases the slice's
synthesized netlist is the same, byte for byte, as before. The register port read the core reset as a level that fell with
the pin, which could hang the port; a two-flop synchronizer now stands between them (Register block). The change is made in
place and the top is rebuilt from it, not patched as an ECO, because the routed top still has open routing violations and
goes through the whole flow again in any case. The freeze of the top's RTL moves to that commit. Any later change to rtl/ is
made as an ECO: a patch in eco/ that the build applies to a copy, with its own sign-off configuration, while the frozen RTL
and scripts stay as they are.
