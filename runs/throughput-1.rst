throughput-1: the workload's steady state and the release of patch buffers
===========================================================================

The goal ``bench_vis_cycles`` allows at most 32 cycles per visibility per slice in the workload run, between the ends of
epochs 0 and 2 on the east port. The RTL at 4d97fdc gives 32.46. ``make accounting`` on it::

    accounting: 9348 cycles, 288 visibilities a slice
    slice 0: 7146 gridding, 16 waiting for a buffer (0 of them before its grant), 2184 for input, 2 switching, 2184 idle after its last visibility
    slice 1: 7146 gridding, 387 waiting for a buffer (131 of them before its grant), 1813 for input, 2 switching, 1813 idle after its last visibility
    slice 2: 7147 gridding, 291 waiting for a buffer (35 of them before its grant), 1908 for input, 2 switching, 1908 idle after its last visibility
    east port idle for slice 0's patch: 271
    east port idle for slice 1's patch: 115
    east port idle for slice 2's patch: 2
    FIGURE vis_grid_cycles 24.81
    FIGURE vis_buffer_wait_cycles 0.30
    FIGURE vis_input_wait_cycles 7.34

Slices 3 to 7 never wait. Nearly all of the input wait is the idle time after each slice's last visibility, while the east
port sends the last patches of epoch 2.

Where the cycles go
-------------------

Slice 0 sets the pace. It grids 144 visibilities in each epoch, and its last patch of an epoch (tile 5799) is followed on
the east port by those of slices 1 to 7 in the same tile. An epoch therefore ends no sooner than 2,048 cycles after slice 0's
last visibility, and the window can be no shorter than the 9,216 cycles in which slice 0 grids its 288 (32.00 per
visibility). The east port alone would need 8,960 (31.11, with closed buckets of 65.83 visibilities on average). Epoch 1
holds 17 patches, 4,352 cycles of the port against 4,608 of slice 0's gridding, so 256 of the 271 idle cycles spent on
slice 0 come from the workload and not from the design.

The design loses the other 132 cycles:

* 18 in slice 0 in epoch 1 (16 waiting for a buffer, 2 switching). Its track crosses from tile 2335 into 2336 there, which
  gives it three buckets (13, 59 and 72 visibilities). The third waits for the buffer of the first, which can flush only
  after epoch 0 has ended, and that end trails slice 0's last visibility by the merge loop's latency as well as by the
  2,048 cycles of the patches of tile 5799.
* 114 in slice 1 in epoch 2. Its first bucket there is the last 5 visibilities of its track in tile 2335, while its other
  buffer still holds its epoch-1 patch of tile 5799, which leaves right after slice 0's. The slice grids for 160 cycles and
  then waits 387. Its epoch-2 patch of tile 5799 is ready 114 cycles after the port has sent slice 0's, and epoch 2 holds
  18 patches (4,608 cycles), so every idle cycle of the port there lengthens the window. Slice 0's idle time after its last
  visibility shows the same 114 cycles: 2,184 at the end of the window against 2,070 at its start.

So the reading that a crossing slice fills both buffers and the merge then waits for it holds for slice 1 in epoch 2. The
long wait for slice 0 in epoch 1 is the workload's limit.

The reference model gave 32.33 for this shape because its schedule had no latencies. It now counts those of the merge loop:
23 cycles, less the slice's column, from a bucket's last gridding cycle to its first east beat (7 to the last write, 8
through the status stages and back with the grant, and 8 less the column from the flush start to the east register), and 5,
less the column, from a buffer's next gridding start to the last east beat of the patch it held. It then gives 4,626 and
4,722 cycles for epochs 1 and 2, exactly as the bench. Without latencies it still gives 32.33: a buffer that is held for
its whole flush costs 96 cycles here however short the loop. Every gridding order of the buckets of slices 0 to 2 in epochs
1 and 2 was tried in the model, and none gives less than 32.33, so reordering a slice's buckets is no cure either.

Attempt 1: ready shown before the last write
--------------------------------------------

Eight of the 23 cycles are the status round trip (status flop, column and half stages, selection register, grant register,
column grant stage, slice boundary). The schedule now flags a bucket's last slot in its fetch stage, 7 cycles before the
last write, and the buffer shows ready from then on (``grd_gridder_schedule``, ``grd_gridder_buffers``, ``grd_gridder``).
The grant comes back no sooner than 6 cycles after the status flop changes, so the flush still starts after the last
write. The model's ready latency becomes 16.

The figure falls to 32.41, with slice 0 waiting 9 cycles for a buffer and the port idle 264 and 108 cycles for slices 0
and 1. Only 7 cycles come off each wait, and slice 1's long one stays. The slice now relies on the top's shortest grant
path, which only the RTL assertion ``grant_only_when_ready`` checks, and gate runs carry no assertions.

Attempt 2: next bucket taken in the flush's last six reads
----------------------------------------------------------

A buffer was free for the next bucket one cycle after its last flush read, and that bucket's first gridding read comes 6
cycles after its entry is taken. ``grd_flush`` now signals its last six addresses, and the buffer takes the next bucket's
first entry from then on (``grd_flush``, ``grd_gridder_buffers``, ``grd_gridder``). The first gridding read still follows
the last flush read and the clear of the written bits. The model's restart lead becomes 11.

The figure falls to 32.42, with slice 0 waiting 10 cycles and the port idle 265 and 109 cycles for slices 0 and 1. The
buffer's free signal now depends on the flush address, a new path into the stream handshake whose timing is unmeasured.

Attempt 3: buffer released after its last written row pair
----------------------------------------------------------

A flush reads all 256 addresses, but a patch's taps reach only rows ov to ov + 7 of each visibility. Slice 1's epoch-1
patch of tile 5799 has no tap above row 15, so its buffer sat through 128 reads of cells never written. Slice 0's
13-visibility bucket stops at row 25, 48 reads before the end. ``grd_gridder_buffers`` now keeps, for each buffer, the
highest row pair its visibilities touch, from each entry's ov, and ``grd_flush`` ends its reads after that pair. Its output
register is zero whenever no beat is read, so the rest of the patch still goes out as zeros, and the buffer takes the next
bucket meanwhile. The merger's beat count, the east port and the flush latency do not change. The model's patches carry
their row pairs, and a buffer's restart follows its last read.

``make accounting``::

    accounting: 9216 cycles, 288 visibilities a slice
    slice 0: 7146 gridding, 0 waiting for a buffer (0 of them before its grant), 2070 for input, 0 switching, 2070 idle after its last visibility
    slice 1: 7146 gridding, 241 waiting for a buffer (113 of them before its grant), 1827 for input, 2 switching, 1827 idle after its last visibility
    slice 2: 7147 gridding, 241 waiting for a buffer (17 of them before its grant), 1826 for input, 2 switching, 1826 idle after its last visibility
    east port idle for slice 0's patch: 253
    east port idle for slice 1's patch: 3
    FIGURE vis_grid_cycles 24.81
    FIGURE vis_buffer_wait_cycles 0.21
    FIGURE vis_input_wait_cycles 6.98

Slice 1 still waits 241 cycles, but its patch is now ready before the port needs it, and the window is exactly slice 0's
9,216 cycles. This change is the one to keep. Attempts 1 and 2 are not: on top of it the model gives 32.00 for them as well,
and they tie the slice to the top's shortest grant path and add a path from the flush counter to the stream handshake.
Attempt 3 is not in the hardened slice, whose RTL stays frozen with its routed database. Its change to the RTL and to the
reference model is kept beside this record as ``throughput-1.patch`` (made by ``git diff`` against commit 4d97fdc).

Results
-------

Bench figures are from ``signoff run signoff/grd_top.toml --only lock,design,bench``, and the model's from
``model/grd_model.py --figures``. Waits are buffer-wait cycles in the window, and cells are generic gates per slice from a
Yosys synthesis of the changed modules alone.

==============  ==========  ============  ==============  ==============  ==========  ==============  =====  =====
Design          vis_cycles  Epochs 1, 2   East idle for   Wait, slices    Model       Model, 40       Bench  Cells
                                          slices 0, 1     0, 1            (bench)     epochs
==============  ==========  ============  ==============  ==============  ==========  ==============  =====  =====
4d97fdc         32.46       4,626 4,722   271, 115        16, 387         32.46       33.17           pass   --
Attempt 1       32.41       4,619 4,715   264, 108        9, 373          32.41       33.16           pass   +17
Attempt 2       32.42       4,620 4,716   265, 109        10, 375         32.42       33.16           pass   +20
Attempt 3       32.00       4,608 4,608   253, 3          0, 241          32.00       33.07           pass   +65
==============  ==========  ============  ==============  ==============  ==========  ==============  =====  =====

Every bench run passes in each attempt (15 of 15 items), and ``bench_patch_cycles`` stays at 256.

On attempt 3, ``--only coverage``, ``--only mutants`` and ``--only design,bench,goals`` give::

    PASS  coverage     4 of 4 items passed, 101 s
            lines 100 % (at least 90), 1108 of 1108 covered; branches 100 % (at least 90), 430 of 430 covered
    PASS  mutants      2 of 2 items passed, 748 s
            all 96.667 % (at least 85), 29 of 30 caught; control 100 % (at least 70), 20 of 20 caught
            note: survivor 29 (all): rtl/lib/grd_reset_sync.sv:12: u_core_ready_sync.rst_n stuck at 1 at pin RESETN
            of u_east_port_reset_sync.u_stage1
    goals   bench_vis_cycles pass 32 (at most 32); bench_patch_cycles pass 256 (at most 256)

The mutant scores equal those of the frozen RTL, and the survivor lies in the reset synchronizers, outside the change. The
goals check fails as a whole in that run, because ``die_area_um2`` needs a layout.

Open and unchecked
------------------

* The change is in the slice, whose RTL has been frozen and hardened. It needs the slice's synthesis, layout and sign-off
  again, or an ECO as the specification's RTL freeze section requires. Neither is done, and the slice's own bench, gate
  runs, equivalence and timing were not run on it. The new paths (a four-bit compare on each accepted
  entry, the flush counter against a register instead of a constant) are short, but their timing is unmeasured.
* The specification's sections on the gridder and on flush and merge still describe a flush as 256 reads with the
  written bits cleared after the last beat. Only its Throughput section describes the release.
* 32.00 is the floor of this workload with no margin. A workload whose tracks reach the top rows of their patches gains
  nothing from attempt 3, and the model still gives 33.07 over 40 epochs of 160 time steps, 3% over the goal.
* No run checks the release point by itself. A flush that stops too early fails the patch comparison, but one that reads
  to the end only costs cycles, which no run judges.

Adopted
-------

Attempt 3 is in the slice's RTL since commit 1063136 (``runs/throughput-1.patch`` is the same change against 4d97fdc, kept
with this record). The slice of slice-route-5 is built from it, and its sign-off run (slice-signoff-5) gives
``bench_vis_cycles`` 32.00 and 256 idle cycles of the east port (388 before).
