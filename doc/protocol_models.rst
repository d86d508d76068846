GRD front end: protocol models
==============================

Two Murphi models check the parts of the block where requests collide. The first covers the epoch, credit, overflow and
merge protocol between the distributor, the slices and the merger. The second covers the gridder's read-modify-write loop
cycle by cycle. Both are checked with rumur by ``make model`` (``make -C model``), outside CI. The verifiers are compiled with
``cc -O2 -mcx16`` and run on two threads, and their output goes to ``build/model/``. A run fails on any error, on a deadlock
or liveness failure, and on a cover statement that is never reached, because the covers show that each limit and hold was
actually exercised.

Epoch protocol model
--------------------

``model/epoch_protocol.m`` holds a sender, the distributor, two slices and the merger. A sender step puts one record into the
distributor's FIFO: a visibility for either slice and either tile, or a marker. The last record is always a marker, so every
visibility ends up in a closed epoch. The distributor, slices and merger are as the specification describes them, with these
parts:

- the credit pool, returned one credit per retired record (a marker once both slices have taken it);
- the per-slice slot count, the slice input FIFO and a two-stage tiler and sorter behind the free-chunk hold;
- overflow on a second bucket or a third chunk in the open epoch, the report carrying the epoch, and the close command;
- the marker hold, the unfinished-epoch limits (records while U is at most 2, markers while U is at most 1) and three closed
  epochs per slice;
- the gridder with two patch buffers, taking closed buckets oldest epoch first and in tile order, freeing a chunk per entry;
- the merger, which grants the lowest tile (ties by slice), ends the epoch and sends ``epoch_done`` to the slices and the
  distributor.

Every link is a FIFO that the receiver empties whenever it likes, so every delay is covered. A message that the receiving state
does not expect (a beat tagged with an epoch the slice has not opened, a second close for one epoch, a report for a future
epoch, a retire with nothing in flight) stops the run with an error.

=====================================  =======  ==============================================================
Size                                   Model    Design
=====================================  =======  ==============================================================
Slices, tiles                          2, 2     8, 16,384
Records before the final marker        5        unbounded
Visibilities                           4        unbounded
Credits                                3        16
Beats in flight per slice              2        4
Tiler and sorter stages                2        5
Buckets, chunks per epoch              1, 2     16, 32
Chunk store per slice                  3        64
Entries per chunk                      1        16
=====================================  =======  ==============================================================

The store is one chunk larger than an epoch may use, which is tighter than the design's factor of two. It lets four
visibilities reach the free-chunk hold, and the model shows that even this store never deadlocks.

The checks are these:

- every visibility is written once, gridded once, and all are gridded when the run ends;
- credits are conserved: the sender's credits, the FIFO, the visibilities in flight and the markers not yet retired always
  add up to the pool;
- no visibility sent before a marker lands in an epoch after that marker's epoch;
- a bucket write always finds a free chunk;
- a slice never needs a fourth closed epoch;
- the distributor closes an epoch by a close command only if some slice overflowed it, at most once;
- the merger grants patches in tile order (then slice order) within an epoch, ends only epochs that the distributor has
  closed, and agrees with every slice on the oldest epoch;
- U equals the epochs closed by the distributor minus those finished;
- the run always ends with every record retired and every epoch finished (no deadlock).

Gridder pipeline model
----------------------

``model/gridder_pipeline.m`` is one rule per clock edge. At each edge the environment chooses whether a bucket entry is
offered and whether a waiting buffer is granted. The model keeps two patch buffers of four banks, the bank map
``{v[0], u[0]}``, the address (v / 2, u / 2) within a bank, the 4-edge read-modify-write (read at edge k, read register at k + 1,
sum register at k + 2, write register at k + 3, bank write at k + 4), two taps (u, v) and (u + 1, v) per cycle, 4 cycles per
row, the parity rule with upward and downward scans, the written bits, and a flush of one address of all four banks per edge
after a grant. The only stalls are the ones the specification names: the gridder waits for an entry and for a free buffer at
the start of a bucket. There is no bypass.

The patch is cut to 9 x 3 cells and a visibility to 2 rows of 8 taps, with ou and ov in 0 and 1, so both parities occur on
both axes and consecutive visibilities overlap. Four visibilities are offered, in buckets of any size. Each tap adds
``(n + 1 + i + 2j) mod 4`` for visibility n and tap (i, j), so a tap that lands on the wrong cell changes the sums.

The bank contents are left undefined until written and again after each flush, which is how rumur models SRAM garbage: any
use of them on a first touch is an error. The checks are these:

- no read meets a write in flight to the same address (a read at edges k + 1 to k + 4 of a cell read at k);
- no bank is read and written at the same edge (gridder or flush reads);
- a first touch adds to zero;
- each flushed word equals the plain sum of the contributions to that cell, and an untouched cell flushes as zero;
- every bucket can always still be flushed (a liveness property, which stands in for deadlock detection because the clock
  rule is always enabled).

Results
-------

Both models pass. The figures are from ``make -C model all faults`` on two threads.

=====================  ==========  ===========  ========  ========================================================
Model                  States      Rules fired  Time      Covers reached
=====================  ==========  ===========  ========  ========================================================
Epoch protocol         8,904,294   38,028,712   101 s     record and marker held by U, marker held for retirement,
                                                          free-chunk hold, slot limit, two slices overflowing one
                                                          epoch, late report dropped, close for a self-closed
                                                          epoch, third closed epoch, epoch without a patch
Gridder pipeline       262,049     344,069      48 s      downward scan, gridder waiting for a buffer
=====================  ==========  ===========  ========  ========================================================

The gridder model spends most of its time on the liveness proof. The whole target, with the fault variants below, takes a
little over 4 minutes.

Findings
--------

Two faults were found in the protocol as the plan had it, and both are fixed in the model.

**The merger can finish an epoch before the distributor has counted it.** Both slices overflow epoch 0 on their own and close
it at once. The merger sees epoch 0 closed in every slice, flushes it and sends ``epoch_done``, which reaches the distributor
before either overflow report. U then drops below zero, and with eight slices a 2-bit U wraps to 3 and stalls the west port,
or worse. The fix is that a slice shows an epoch closed to the merger only once the marker or close command tagged with it
has arrived. The distributor sends exactly one such beat for every epoch, so the slice no longer ignores one for an epoch that
it closed itself: it marks that epoch closed for the merger instead.

**A slice can run out of epoch directories while an ``epoch_done`` is on its way.** The merger finishes epoch 0 and the
distributor counts it first. With U back at 1 it sends a marker and then records, and one of them overflows the open epoch in a
slice that still holds epoch 0, so that slice needs a fourth closed epoch. The fix is to deliver ``epoch_done`` to every
slice no later than to the distributor.

The model also shows that with the marker hold a marker never meets an overflow of its own epoch. The hold waits for the
retire of every earlier visibility, and each report travels with its visibility's retire. A report therefore goes stale only
when a second slice overflows the same epoch, and that is the case that needs the epoch number on the report.

Decisions
---------

These had to be decided to write the models. Each is a sentence for the specification.

1. A slice raises its overflow report in the same cycle and on the same pipeline as the retire of the visibility that
   overflowed, and the distributor handles the report in the cycle in which it counts that retire.
2. When the distributor accepts an overflow report for D, D and U advance at once, and the close command waits at the head of
   the distributor's output until every slice has a slot. No record leaves before it.
3. A slice marks an epoch closed for the merger (``st_closed``) only when the marker or close command tagged with that epoch
   arrives, even if the slice closed the epoch earlier by its own overflow.
4. The merger's ``epoch_done`` reaches every slice no later than it reaches the distributor.
5. The merger grants the first patch of an epoch only when every slice shows that epoch closed, and it reads a slice's status
   only after the hold-off that follows the last grant or ``epoch_done`` to that slice.
6. The free-chunk hold admits a visibility only while free chunks are strictly more than the visibilities admitted and not yet
   written or dropped. Markers and close commands are always admitted.
7. A slice that overflows epoch E can still receive records tagged E: those in its input FIFO and tiler, and those the
   distributor sends before the report arrives (about 4 + 4 + 5 = 13 at full size). The specification must show that they fit
   in 16 buckets, so that a slice overflows at most once per distributor epoch. The model applies the caps only to records
   tagged with the open epoch, which encodes this bound.
8. A patch buffer becomes ready (``st_ready``) only after the bank write of its last tap, four edges after the last read, not
   when its last entry is taken.
9. The gridder keeps the parity of the last row it issued across idle cycles and across buffers, and starts every visibility
   on the other parity.
10. The written bit of a cell is set by the bank write and sampled with the read. The flush masks an unwritten cell to zero,
    and a buffer clears all its written bits in the cycle after its last flush read.

Left out
--------

The epoch model has no register port, resets, run bit, off-grid drops or kernel. Credits return at the retire itself, slot
returns at the moment a beat leaves the input FIFO, and a grant frees its buffer at once instead of after 256 beats. The status
hold-off is modelled as a rule that the merger reads no slice while an ``epoch_done`` is on its way. Epoch numbers count
upwards without wrapping; at most five epochs are alive at once, so the 3-bit tags compare safely modulo 8. A chunk holds one
entry, so bucket and chunk overflow differ only in their trigger.

The gridder model has no kernel arithmetic, no sorter stream timing other than gaps, and no merger. It has 2 rows per
visibility instead of 8. The parity argument depends only on rows of 4 cycles and on the first and last rows differing in
parity, which holds for any even row count.

Fault variants
--------------

``make -C model faults`` builds each variant with its ``FAULT`` constant set and passes only if each one fails. These runs use
one thread, so the search stays breadth first and the counterexample is the shortest.

=============================  ==================================================  ====================================  ======
Variant                        Fault                                               Error                                 Steps
=============================  ==================================================  ====================================  ======
``epoch_protocol_fault1``      Overflow report without an epoch number: the        Second overflow before the close      20
                               distributor acts on every report                    command left
``epoch_protocol_fault2``      Old hold rule: hold only while fewer free chunks    Bucket write without a free chunk     17
                               than visibilities inside
``epoch_protocol_fault3``      No marker hold                                      Visibility lands after the epoch of   10
                                                                                   a later marker
``epoch_protocol_fault4``      Slice shows a self-closed epoch to the merger       Epoch end for an epoch the            22
                               before its close arrives                            distributor has not closed
``epoch_protocol_fault5``      ``epoch_done`` reaches the distributor first        Slice holds more than its closed      26
                                                                                   epochs
``gridder_pipeline_fault1``    Every visibility scans upward                       Bank read and written in one cycle    9
``gridder_pipeline_fault2``    No written bits                                     Read of undefined bank data           1
``gridder_pipeline_fault3``    Buffer ready when its last entry is taken           Bank read and written in one cycle    10
=============================  ==================================================  ====================================  ======

Steps are rule firings after the start state (clock edges in the gridder model).

Bench cases
-----------

Each counterexample becomes a testbench case at full size. Every case starts from a core reset with CONTROL.run set, all eight
scales at 65536 and a kernel loaded. Each checks the per-cell sums and the epoch of every patch against the reference model,
all 16 credits back at idle, and the RECORDS, MARKERS, EPOCHS and OVERFLOWS counters. "17 tiles" means visibilities placed in 17
different tiles of one channel.

==========================  ======================================================================  ==========================================
Case                        Record order                                                            Expected
==========================  ======================================================================  ==========================================
Two slices overflow         Channels 0 and 1 each get 16 visibilities in 16 tiles, interleaved,     One epoch end for the overflowed epoch,
(fault 1)                   then the 17th tile of channel 0 and of channel 1 back to back, then a   one for the marker; OVERFLOWS = 1,
                            marker.                                                                 EPOCHS = 2.
Hold with visibilities      Channel 0 only, 1,100 visibilities in one tile, back to back, no        The slice overflows every 512 entries and
inside (fault 2)            marker until the end.                                                   holds its input with visibilities in the
                                                                                                    tiler; every visibility gridded once.
Overflow then marker        Channel 0, 16 visibilities in 16 tiles, the 17th tile, and a marker     The 17th visibility is in the epoch that
(fault 3)                   in the next cycle.                                                      the marker ends; EPOCHS = 2.
All slices overflow         Every channel gets 16 visibilities in 16 tiles, then the 17th tile      One epoch end for the overflowed epoch;
(fault 4)                   of all eight channels in eight consecutive cycles, then a marker.       STATUS U back to 0 at idle; EPOCHS = 2.
Late epoch_done             Three markers, then channel 0 gets 17 tiles while the first epoch       No slice holds a fourth closed epoch
(fault 5)                   finishes, repeated for several rounds.                                  (slice assertion); EPOCHS counts every
                                                                                                    marker and overflow once.
Parity change               One bucket whose visibilities alternate v between two cells of          Sums match; the RTL hazard assertion never
(gridder fault 1)           opposite parity at the same u, back to back.                            fires.
First touch after flush     Three buckets in one slice, so a buffer is reused, with cells in the    Untouched cells flush as zero, touched
(gridder fault 2)           third patch that the first did not touch.                               cells carry only the third patch's sums.
Early grant                 Buckets of one visibility each in one slice, with the merger idle so    Each patch carries its complete sums.
(gridder fault 3)           the grant comes at the first cycle it can.
==========================  ======================================================================  ==========================================
