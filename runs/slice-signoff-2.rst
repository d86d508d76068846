slice-signoff-2: the slice's sign-off run on the frozen RTL
===========================================================

A whole ``signoff run signoff/grd_slice.toml`` at commit 8601447: the frozen RTL (bc7f656) and testbench against the
database, netlist and GDS of slice-eco-1. That database was built from the RTL of the commit before the freeze, which differs
only in the simulation-only flags that arm the assertions. A synthesis of the frozen RTL is not the same text (Yosys keeps two
operands in another order and 59 fewer internal wires in one module), so the database is not rebuilt by this run; the
equivalence check compares the frozen RTL with the routed netlist and passes.

Result: ``SIGNOFF OPEN grd_slice (not signed off): 25 passed; open: ir, clocks, electrical``, 40 minutes at 5 jobs.

=============  ====================================  ======================================
Check          slice-eco-1 (07ff8a2)                 slice-signoff-2 (8601447)
=============  ====================================  ======================================
gatesim        0 of 22, every run stops at time 0    22 of 22
equiv          6 of 6                                6 of 6, frozen RTL against the netlist
bench          14 of 14                              14 of 14, 36.8 s of simulation
mutants        pass                                  29 of 30 and 19 of 20 caught
clocks         153.0 ps slew, open                   unchanged
electrical     scan_out without buffer, open         unchanged
ir             0.98% VSS, 0.85% VDD, open            unchanged
=============  ====================================  ======================================

Timing is unchanged: setup +25.8 ps at SS, hold +1.9 ps at FF, both modes. The two surviving mutants are bit 13 of the
read-modify-write unit's column group ``a_group`` stuck at 0 (``grd_rmw.sv`` line 141) and bit 19 of the ``gridded_count``
counter stuck at 0 (``grd_slice_regs.sv`` line 88). The second needs more than 2^19 gridded visibilities in one slice, far
longer than any run; why no run reaches the first was not analysed. Both are within the check's bars, have no better test
yet, and are listed in the README.
