throughput-2: the workload run in steady state with uneven buckets
===================================================================

The workload run used to follow baseline-major tracks for three epochs and measure the last two. On those tracks it gave
32.00 cycles per visibility per slice, but layouts with a long bucket and several short ones per slice, within the
requirement's condition of closed buckets averaging 64 visibilities, miss the bound by far. The run now gives every slice one
bucket of 300 and four of 8 in each of four epochs, on the same tiles in every slice, with the eight channels in turn and a
marker after each epoch. All records are queued at the start, so the sender presents one whenever it holds a credit. Every
patch is still compared with the testbench's model. ``vis_cycles`` comes from the spacing of epoch ends on the east port
from the end of epoch 1 to the last one, divided by the busiest slice's visibilities in those epochs; the run prints each
spacing and the requirement's bound for the same epochs.

Sign-off (``--only lock,design,bench``)::

    PASS  bench        15 of 15 items passed
    figures: bench_vis_cycles=48.25 bench_east_busy_cycles=20480 bench_east_idle_cycles=11556 bench_bucket_visibilities=66.4 bench_patch_cycles=256

Every epoch is 16,018 cycles apart, against a bound of 10,624 (the busiest slice's 332 visibilities at 32 cycles). With the
goals check the run fails as it must: ``fail bench_vis_cycles: 48.25 (at most 32)``. The workload run takes 7.3 to 8.9 s of
the bench's 40 s (2.65 s before), the whole bench 20.5 to 24.5 s. Coverage stays at 100% of lines and branches, mutants at
30 of 30 and 20 of 20.

``make accounting`` over the window (32,036 cycles, 664 visibilities a slice)::

    FIGURE vis_grid_cycles 27.53
    FIGURE vis_buffer_wait_cycles 13.53
    FIGURE vis_input_wait_cycles 7.16
    FIGURE vis_switch_cycles 0.02

Each slice waits 8,934 to 9,062 cycles for a buffer in the window, 7,670 to 7,830 of them before the merger has granted the
patch that holds it, and the east port is idle 11,470 cycles waiting for slice 0's long patch. The input wait is the idle
time after each slice's last visibility, since no epoch follows epoch 3.

Layouts
-------

The same run with other layouts (the testbench's ``+buckets``, ``+slice0_buckets``, ``+tiles``, ``+epochs`` and ``+tracks``
options, which sign-off does not use) gives the table in the specification's Throughput section. The figures of the layouts
that were measured at the ports before this change are reproduced exactly: one bucket of 64 on random tiles 32.06 to 32.08
over ten epochs, 200 and 8 32.09 (6,674 cycles an epoch for 6,656), 300 and four of 8 on the same tiles 48.25, 100, 100 and
four of 8 55.25 against 52.97. Turning each slice's list by its index instead gives 65.59 and 56.86. The layouts that meet
32.00 exactly are those whose later buckets keep the gridder busy while the merger sends the other slices' patches (100 and
28; 96, 48 and 48). On tracks at scales 1.00 to 1.07, 12 epochs for each of 12 seeds and speeds, the block gives 32.65 to
51.10 against 32.18 to 44.98 required.

The specification gave the reference model's figures for four layouts (32.00, 48.19, 65.54, 56.83) and 33.15 over 40
epochs. The model program now prints 32.09, 48.25, 65.65 and 56.96, the RTL gives 32.09, 48.25, 65.59 and 56.86 (the model
uses 16 row pairs for every patch, while the testbench leaves the top rows of some patches unwritten), and both give 33.07
over 40 epochs of the tracks at the bring-up scales. The specification now gives the RTL's figures.

Not done: the design is not changed for the miss, which stands in ``signoff/pending``. The figure rests on two epoch
spacings, which are equal to the cycle here, but the run does not fail when they differ. The power figures of both levels
now come from this workload, in which each slice grids 10,624 of the 16,018 cycles of an epoch.
