GRD front end: integration notes
================================

These notes are for the chip team that places four GRD blocks. The ports, formats and registers are in the interface
document, and the reasons behind the numbers are in the specification.

Placement and pins
------------------

The block is a rectangle of about 440 x 330 um with its long side west to east. The record port and ``rec_credit`` are on the
west edge, the patch port on the east edge, and the register port, clocks, resets and scan on the north edge. The block
routes on M1 to M7. M8 and M9 carry its power mesh only. One M7 track in five over the block is left empty for the chip's
global nets.

Timing at the boundary
----------------------

The block is timed at the slow corner (SS, 0.63 V, 100 C) with these budgets outside it, counted from the mean clock arrival at
the block's port registers:

==================================  ===============  =======================================
Ports                               Outside delay    Clock
==================================  ===============  =======================================
``rec_valid``, ``rec_data``         420 ps input     ``core_clk``
``rec_credit``                      380 ps output    ``core_clk``
``patch_*``                         470 ps output    ``core_clk``
``reg_*``                           3.2 ns           ``reg_clk``
==================================  ===============  =======================================

Every port is driven by a BUFx4 and loaded with 5 fF in these budgets. Port registers sit at their edges, and every output
comes from a flop.

Clocks and resets
-----------------

``core_clk`` runs at 1.0625 GHz and ``reg_clk`` at 125 MHz, asynchronous to each other; both run at 100 MHz in scan shift.
Each reset is asynchronous at its pin and needs at least 16 running ``core_clk`` cycles (``core_rst_n``) or 8 running
``reg_clk`` cycles (``reg_rst_n``). The sender of records must clear its credit count whenever it asserts ``core_rst_n``, and
software must set CONTROL.run after a core reset before records flow again.

Power
-----

The block's static drop budget is 2.5% of the supply, 0.5% inside each slice and 2.0% in the top's grid. The top's M8 and M9
mesh must be fed from bumps no more than 40 um apart on each rail. Each SRAM is budgeted at 3 mW.
