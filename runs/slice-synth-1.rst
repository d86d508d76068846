slice-synth-1: first synthesis of the slice
===========================================

The first synthesis of the whole slice at 8 kernel phases, hierarchical with ``-noabc`` and an empty adder map, counted far more
cells than the plan::

    58777 1.59E+04 grd_slice
     4388  562.438   grd_rmw$grd_slice.u_gridder.g_bank[0].u_rmw
     1822  218.758     grd_tap_multiplier$grd_slice.u_gridder.u_taps.u_even_imag
     8402 1.27E+03 grd_kernel$grd_slice.u_kernel
       12 8.26E+03   fakeram_256x64
    Chip area for top module '\grd_slice': 15899.085780

The plan had 26,000 cells. The four read-modify-write units alone take 17,500, since each holds 512 written bits with two
256-entry lookups, and the six two-stage multipliers take 10,900. Neither can shrink without changing the function.

Following the sizing rule, ``KERNEL_PHASES`` went from 8 to 4, the count nearest 26,000 cells (about 54,500 at 4, 67,000 at 16).
The slice outline is now derived from the measured cell area: at 53% it needs about 21,500 um2 of core. With the plan's width
of 99 um the slice grows to 218 um in height, which would make the block taller than wide. The outline has to widen to about
123 um to keep the block at 4:3; that change is open.

=======================  ===========  ===========
Figure                   Plan         Measured
=======================  ===========  ===========
Slice cells              26,000       58,777 (8 phases)
Standard-cell area       3,300 um2    7,640 um2
Slice outline            99 x 155 um  98.9 x 238.8 um (8 phases)
=======================  ===========  ===========
