GRD front end: interface
========================

The GRD front end takes visibility records on its west port, grids them into 32 x 32 patches of complex accumulators and sends
the patches out of its east port in tile order. A register port on the north edge sets the channel scales and the kernel and
starts the block. This document gives what is seen at the ports and registers, with every number that a testbench needs.

Ports
-----

All ports are on ``core_clk`` unless the table says otherwise. Every output comes straight from a flop, and every input goes
straight into one.

===================  =====  =====  ======================================================================
Port                 Dir    Width  Function
===================  =====  =====  ======================================================================
``core_clk``         in     1      Core clock, 941 ps
``reg_clk``          in     1      Register port clock, 8 ns or longer, asynchronous to ``core_clk``
``core_rst_n``       in     1      Core reset, active low, asynchronous assertion
``reg_rst_n``        in     1      Register port reset, active low, asynchronous assertion
``rec_valid``        in     1      A record is presented on ``rec_data`` in this cycle
``rec_data``         in     96     Record (format below)
``rec_credit``       out    1      One pulse returns one credit to the sender
``patch_valid``      out    1      A patch beat is on the east port; there is no back-pressure
``patch_data``       out    256    Four 64-bit accumulators
``patch_tile``       out    14     Tile index of the patch
``patch_last``       out    1      Last beat (beat 255) of a patch
``patch_epoch_end``  out    1      Last beat of an epoch
``reg_req``          in     1      ``reg_clk``; request, held until acknowledged
``reg_we``           in     1      ``reg_clk``; 1 for a write
``reg_addr``         in     12     ``reg_clk``; word address
``reg_wdata``        in     32     ``reg_clk``; write data
``reg_ack``          out    1      ``reg_clk``; acknowledge
``reg_rdata``        out    32     ``reg_clk``; read data, valid while ``reg_ack`` is high after a read
``scan_en``          in     1      Scan shift enable
``test_mode``        in     1      Test mode: clock gates open, scan shift possible
``scan_in``          in     20     Scan chain inputs
``scan_out``         out    20     Scan chain outputs
===================  =====  =====  ======================================================================

Scan chains 0 to 15 belong to the slices (slice k owns chains 2k and 2k + 1), chains 16 to 18 to the top's ``core_clk``
registers and chain 19 to its ``reg_clk`` registers. In functional mode ``scan_en`` and ``test_mode`` must be 0. ``scan_in``
is then ignored and may toggle freely, and ``scan_out`` carries no meaning, so the scan ports are timed for the shift mode
alone.

Record format
-------------

=========  =================================================================================
Bits       Field
=========  =================================================================================
[23:0]     u, signed, in grid cells at the reference scale with 8 fraction bits
[47:24]    v, same format
[63:48]    Sample, real part, signed 16 bits
[79:64]    Sample, imaginary part, signed 16 bits
[82:80]    Channel; channel c is gridded by slice c
[83]       Kind: 0 for a visibility, 1 for an epoch marker
[95:84]    Reserved, write zero; ignored
=========  =================================================================================

All fields of a marker other than the kind bit are ignored.

Patch format
------------

A patch covers 32 x 32 grid cells and belongs to one tile of 24 x 24 cells. Patch cell (0, 0) is grid cell
(24 tu - 4, 24 tv - 4), where the tile index is ``tv * 128 + tu``. A patch goes out as 256 consecutive beats. Beat b carries
four accumulators: ``patch_data[64k +: 64]`` is patch cell (2 b[3:0] + k[0], 2 b[7:4] + k[1]) for k = 0 to 3. An accumulator
holds the real part in bits [31:0] and the imaginary part in bits [63:32], both two's complement. A cell that no tap reached
reads zero.

``patch_tile`` holds the tile on every beat of the patch, and ``patch_last`` is high on beat 255. ``patch_epoch_end`` is high
on beat 255 of the last patch of an epoch. An epoch in which no slice has a patch still ends with one beat, in which
``patch_valid`` and ``patch_epoch_end`` are high and ``patch_last``, ``patch_tile`` and ``patch_data`` are zero.

Within an epoch, patches leave in increasing tile index. Two slices can hold the same tile (they grid different channels), and
the lower slice index goes first. Epochs leave in the order in which they were closed. Patches follow each other without an
idle cycle whenever the next one is ready.

Gridding arithmetic
-------------------

Each slice holds one channel scale S (unsigned 18 bits, 65536 for 1.0), a u kernel table ``ku[p][i]`` and a v kernel table
``kv[p][j]`` of signed 16-bit coefficients (1.15 format), for p below ``KERNEL_PHASES`` (read from the PARAMS register) and
i, j from 0 to 7. In the formulas, ``>>>`` is an arithmetic shift (rounding towards minus infinity).

A visibility with coordinates (u, v) and sample (sr, si) on channel c is gridded by slice c as follows.

1. ``gu = ((u * S) >>> 16) + 393216`` and the same for gv. The offset is 1536 cells with 8 fraction bits.
2. The visibility is dropped if gu or gv is below 0 or at least 786432 (3072 cells). A dropped visibility still returns its
   credit and is counted in the slice's DROPPED register.
3. ``x = gu >> 8`` and the phase ``pu = ((gu & 255) * KERNEL_PHASES) >> 8``. The tile column is ``tu = x / 24`` and the
   first tap lands on patch column ``ou = x % 24 + 1``. The v axis is the same.
4. Tap (i, j) adds to patch cell (ou + i, ov + j), with
   ``tr = (sr * kv[pv][j]) >>> 15``, ``ti = (si * kv[pv][j]) >>> 15``,
   ``cr = (tr * ku[pu][i]) >>> 15`` and ``ci = (ti * ku[pu][i]) >>> 15``.
   The real accumulator adds cr and the imaginary one adds ci, modulo 2^32.

A contribution is at most 32768 in size and a patch takes at most 512 visibilities, so an accumulator stays within 2^24 and
never wraps in practice.

Credits
-------

The sender may present a record only while it holds a credit, and presenting one uses it up. After a core reset the sender
holds no credit and the block owes it 16. The block pulses ``rec_credit`` at most once a cycle while it owes credits and the
run bit (CONTROL bit 0) is set. Clearing run pauses the pulses and keeps the count owed. A record presented without a credit,
or while ``core_rst_n`` is asserted, is lost, and the block's behaviour afterwards is undefined. The sender must clear its own
credit count whenever it asserts ``core_rst_n``.

Every accepted record returns exactly one credit, when it retires:

- a visibility when its entry is written to a bucket, or when it is dropped off the grid;
- a marker once every slice has taken its copy.

Several records can retire in one cycle. The block adds them to the count owed and loses none, so with the run bit set and the
east port draining, all 16 credits are back with the sender a few cycles after the last record retires.

Epochs
------

An epoch is a run of records whose visibilities are summed into one set of patches. It ends on a marker record, or when a
slice runs out of buckets in it (an overflow). A slice has room for 16 buckets (tiles) and 32 chunks of 16 entries in its open
epoch. The visibility that would need a 17th bucket or a 33rd chunk ends the epoch in its slice and starts the next one.

The rules that follow fix the outcome where a marker and an overflow meet.

- A marker ends the epoch that holds every record sent before it. The block holds a marker until every earlier visibility has
  retired and any overflow that they caused has been handled. So a visibility sent before a marker never lands in the epoch
  after that marker.
- An overflow in one slice ends that epoch in every slice. In the slice that overflowed, the visibility that overflowed and
  every later one go into the next epoch. The other slices end the epoch at one point in the record stream, after the
  visibility that overflowed and before the next marker, so where an overflow falls between two markers, the split of the
  records between the two epochs depends on timing. Every visibility is still gridded exactly once, and each of those epochs
  ends with its own epoch end.
- A marker and an overflow that meet, or overflows of several slices in one epoch, end that epoch once.
- At most three closed epochs can wait for the east port. While three wait, the block takes no record; while two wait, it
  holds markers. So a long run of markers slows the west port down to the pace of the east port and loses nothing.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
The master then drops ``reg_req``, the block drops ``reg_ack``, and the master raises the next request only after that.
Without a reset, ``reg_ack`` rises at the seventh or eighth ``reg_clk`` edge after the edge that takes ``reg_req`` high.

``reg_req`` is registered on ``reg_clk`` before it crosses to ``core_clk``, and ``reg_ack`` comes from a flop, both under
``reg_rst_n``. The block does not raise ``reg_ack`` from the second ``reg_clk`` edge after ``reg_rst_n`` falls until it ends, nor
from the fourth ``reg_clk`` edge after ``core_rst_n`` falls until the core reset ends. The outcome of a reset during a transfer is given under Resets.

Registers
---------

Addresses are word addresses. The top registers occupy 0x000 to 0x0FF, and slice k has a window at 0x100 + 0x100 k.
Every address that the tables don't list reads zero, and a write to it is ignored. Bits that a register's content does not
list read zero, and writes to them are ignored.

Top registers:

=======  ==========  ======  ===========  =============================================================
Address  Name        Access  Reset        Content
=======  ==========  ======  ===========  =============================================================
0x000    ID          RO      0x47524401   Block identifier
0x001    CONTROL     RW      0            [0] run: credits are granted while it is set
0x002    STATUS      RO      see content  [0] idle: no record in the block, every credit back with the sender,
                                          no closed epoch waiting and no beat left for the east port;
                                          [3:1] open epoch number; [5:4] closed epochs waiting for the east port
0x003    PARAMS      RO      constant     [4:0] ``KERNEL_PHASES``
0x004    RECORDS     RO      0            Visibilities accepted at the west port
0x005    MARKERS     RO      0            Markers accepted at the west port
0x006    EPOCHS      RO      0            Epochs whose patches have all been granted to the east port
0x007    OVERFLOWS   RO      0            Epochs ended by an overflow
0x008    PATCHES     RO      0            Patches sent on the east port
=======  ==========  ======  ===========  =============================================================

Slice registers, at offset o in slice k's window:

===========  =========  ======  =====  ==================================================================
Offset       Name       Access  Reset  Content
===========  =========  ======  =====  ==================================================================
0x00         SCALE      RW      none   [17:0] channel scale S
0x01         DROPPED    RO      0      Visibilities dropped off the grid
0x02         GRIDDED    RO      0      Visibilities gridded
0x04-0x07    STAGE0-3   RW      none   Kernel staging row: word w holds coefficient 2w in [15:0] and 2w + 1 in [31:16]
0x08         COMMIT     WO      --     [3:0] row p, [4] table (0 for u, 1 for v): copies the staging row into row p
0x40 + 4p    KU         RO      none   u table row p, words 0 to 3 at 0x40 + 4p + w, packed as the staging row
0x80 + 4p    KV         RO      none   v table row p, same layout
===========  =========  ======  =====  ==================================================================

Counters are 32 bits wide and wrap. RECORDS and MARKERS count a record at the second ``core_clk`` edge after the edge that
takes it from the west port. PATCHES counts a patch two core cycles after its last beat is on the east port. EPOCHS
counts an epoch when its last patch is granted, so it can run ahead of the last ``patch_epoch_end`` beat by up to one patch
(256 cycles and the merge latency). SCALE, the staging row and the kernel tables have no reset: they power up unknown, and a
reset of either domain leaves them as they were. COMMIT reads zero, and a commit to a row at or above ``KERNEL_PHASES`` is
ignored, as are rows at or above ``KERNEL_PHASES`` in KU and KV, which read zero.

Where requests meet
-------------------

The core side performs register accesses one at a time, so two accesses never meet each other. The tables below give the
outcome wherever an access meets traffic, or traffic meets traffic, on one register, buffer or port. Where the order is
free, they say so.

Register writes while records flow:

==========================================  =============================================================================
Case                                        Outcome
==========================================  =============================================================================
CONTROL.run cleared with records in the     Only the credit pulses stop. Records already accepted are sorted, gridded and
block                                       flushed, and markers and overflows end their epochs as usual. The count owed
                                            is kept and paid out, one pulse a cycle, once run is set again.
SCALE written while visibilities of its     Each visibility is scaled whole by the value that SCALE holds when it enters
channel are in flight                       the tiler. Those already in the tiler keep the old scale, and those presented
                                            after the write's ``reg_ack`` get the new one. For the others the order is
                                            free.
COMMIT while visibilities are gridded       A visibility loads each of its two kernel rows once, as it starts gridding, and
                                            uses the old row or the new one whole, never a mix. A commit takes effect from
                                            the next visibility that loads that row. Gridding starts only after an epoch
                                            has closed, so a commit also reaches visibilities that were sent before it.
Staging row written during gridding         No effect on gridding until the commit.
Change of SCALE or of several kernel rows   Exact when it is made while STATUS.idle is set and no record has been sent
that must apply to whole epochs             since the last marker, and the next record is sent after the last write's
                                            ``reg_ack``.
Write to a read-only or unlisted address    Ignored, also while a counter counts or a patch flushes.
==========================================  =============================================================================

Reads while patches flush:

==========================================  =============================================================================
Case                                        Outcome
==========================================  =============================================================================
Any register read during a flush            Performed with its usual latency. The register bus and the patch path share
                                            no register, so no beat is delayed or changed.
PATCHES or EPOCHS read during a flush       Each counts as given under Registers, so PATCHES does not include the patch
                                            in progress yet, while EPOCHS can already include its epoch.
STATUS read during a flush                  idle is clear while a beat is still to leave the east port, while a closed
                                            epoch waits, and while a record or an owed credit is in the block.
                                            Visibilities already written into the open epoch's buckets leave it set. They
                                            wait for the next marker or overflow.
Counter read while it counts                Returns the count before any increment in the core cycle in which the read is
                                            performed.
KU, KV or the staging row read while the    Returns the row as committed or written. Reads do not disturb gridding.
gridder loads rows
==========================================  =============================================================================

Epochs and credits:

==========================================  =============================================================================
Case                                        Outcome
==========================================  =============================================================================
Marker behind a visibility that overflows   The marker is held until that visibility has retired and the overflow is
epoch E in its slice                        handled. The overflow ends E in every slice, and the marker then ends E + 1,
                                            which holds the visibility that overflowed and every visibility that reached
                                            its slice after E closed there. The east port shows two epoch ends. MARKERS
                                            counts one, OVERFLOWS one and EPOCHS two.
Overflows of several slices in one epoch    The epoch ends once, and OVERFLOWS counts one. Each overflowing visibility goes
                                            into the next epoch of its slice.
Overflow while two closed epochs wait       The epoch still ends. Three then wait, and no record goes on to the slices
                                            until the east port has finished one.
Marker while two closed epochs wait         Held until at most one waits.
Epoch without a gridded visibility (two     Ends with the single empty beat (see Patch format).
markers in a row, or only off-grid
visibilities between them)
Off-grid visibility in a slice whose open   Dropped, with no overflow, since it needs no bucket.
epoch is full
Several credits retiring in one cycle       All are returned, one pulse a cycle.
Two slices with patches of the same tile    Lower slice index first.
==========================================  =============================================================================

Resets
------

Each reset is asynchronous at its pin and released through a two-flop synchronizer in its own domain. Either can be asserted
alone at any time, and the other domain keeps working.

=================  =================================  ================================================================
Reset              Minimum length                     What it clears
=================  =================================  ================================================================
``core_rst_n``     16 ``core_clk`` cycles             Distributor, slices, merger, core side of the register port,
                                                      counters, CONTROL; everything in flight is lost
``reg_rst_n``      8 ``reg_clk`` cycles               Register port state on ``reg_clk``
=================  =================================  ================================================================

Both minimum lengths count running clock cycles. The core reset covers the two synchronizer stages, the three-stage reset
pipeline to the slices and the synchronous clear of every control register behind it, with margin. The register reset covers
its two synchronizer stages and the port's state machine.

From the second ``core_clk`` edge after ``core_rst_n`` falls until the reset ends, the block pulses no credit and sends no patch
beat. The port flops take their reset from synchronizers whose outputs fall with the pin, so at the first edge a beat can still
leave whole, not at all, or in part (``patch_valid`` without its ``patch_last``, ``patch_epoch_end`` or ``patch_tile``). The
register port sees a core reset at the second or third ``reg_clk`` edge after ``core_rst_n`` falls, and from the fourth edge
until the reset ends ``reg_ack`` does not rise. It sees the reset end at the fourth ``reg_clk`` edge after ``core_rst_n`` rises.
After the reset, CONTROL is zero unless a CONTROL write is performed after it (see below), and SCALE and the kernel tables keep
their contents. From the second ``reg_clk`` edge after ``reg_rst_n`` falls until it ends, ``reg_ack`` and ``reg_rdata`` are low
and no request is taken.

Credits across a reset:

==========================================  =============================================================================
Case                                        Outcome
==========================================  =============================================================================
Credits owed when ``core_rst_n`` falls      Lost, with every record in the block. A pulse already on ``rec_credit`` ends
                                            at the first or second ``core_clk`` edge of the reset, so the sender must
                                            ignore ``rec_credit`` while ``core_rst_n`` is asserted.
CONTROL write that meets a core reset       Performed after the reset unless the register port acknowledged it before it
                                            saw the reset (see the next table). Where it is performed after the reset, run
                                            can be set, and the 16 credits paid, right after the reset without another
                                            write.
``reg_rst_n`` alone                         No effect on credits, CONTROL or records.
==========================================  =============================================================================

A reset during a register transfer:

==========================================  =============================================================================
Reset asserted                              Outcome
==========================================  =============================================================================
``core_rst_n``, before the core side has    The access is performed once after the reset, then acknowledged. A request
performed the access                        presented during the reset, or in the first cycle after it, is handled the
                                            same way.
``core_rst_n``, after the core side has     The access is performed once more after the reset. Every writable register
performed the access, and seen by the       gives the same result when written twice, so a write acts as one write made
register port before ``reg_ack`` rises      after the reset, and a read returns the value after the reset.
``core_rst_n``, after ``reg_ack`` has       The access is complete. ``reg_ack`` stays high until ``reg_req`` falls, and a
risen, or before the register port has      read returns the value from before the reset. A CONTROL write is undone by
seen it                                     the reset. A core reset that ends before the core side has seen the port's
                                            request fall (one shorter than about three ``reg_clk`` cycles) makes the core
                                            side perform the access once more after it, so a write is then made again.
``reg_rst_n``, before ``reg_ack`` rises     ``reg_ack`` stays low. A write may or may not have been performed, and a
                                            read's data is lost.
``reg_rst_n``, after ``reg_ack`` has risen  The access is complete. ``reg_ack`` and ``reg_rdata`` fall at the first or
                                            second ``reg_clk`` edge of the reset.
``reg_req`` still up when ``reg_rst_n``     A new access, taken from ``reg_we``, ``reg_addr`` and ``reg_wdata`` as they are
ends, or raised in the first cycle after    then. So a write that was performed before the reset is performed once more
                                            if they are unchanged.
Both resets                                 Each side as above. A request still up when both have ended is performed once
                                            the core side is out of reset.
==========================================  =============================================================================
