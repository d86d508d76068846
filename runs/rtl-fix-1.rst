rtl-fix-1: the phase count at both levels and the register port's view of the core reset
=========================================================================================

Two faults of the top's RTL, found at the ports, and the runs that show them and their fixes.

Phase count
-----------

``grd_top`` had a ``KERNEL_PHASES`` parameter that went to the PARAMS register but not to the slices, which kept their own
default of 4. Built for 16 phases, PARAMS read 16, rows 4 to 15 of KU and KV read zero after their commits, and every
visibility was gridded with a row of a 4-phase table. The sign-off command takes a hardened block only when the top
instantiates it without a parameter override, so the value now lives in one package, ``grd_params_pkg``: the slice takes its
parameter's default from it and the top gives it to PARAMS. The hardened slice, its views and the top are all built from
that one line.

At 4 phases the slice's synthesized netlist from the new RTL is the same file as before (``cmp`` of ``1_2_yosys.v`` from a
synthesis of each), so the slice's database and views are unchanged.

``make phases-sim`` builds the testbench in Verilator from a copy of the RTL set to 16 phases and runs kernel, regs and golden
(golden against the reference model's tests/cases/golden_p16.hex). On the RTL of commit 1b124c1, with grd_top's parameter
set to 16, all three fail::

    ERROR 20077.300 ns (kernel): slice 4 KU rows 4 5 6 7 8 9 10 11 12 13 14 15 differ from their commits; row 4 word 0 reads 0x00000000, expected 0x76715ae4
    ERROR 25633.233 ns (kernel): segment 0 patch 1 (tile 7080, slice 4, 1 visibilities): 64 cells differ; first at patch cell u=9 v=5: got (4062, 4929), expected (-2520, -3058)
    ERROR 5061.300 ns (regs): slice 0 KU row 15 after a commit: read 0x17c gave 0x00000000, expected 0xc3a50000
    ERROR 32545.629 ns (golden): golden: beat 81 differs: tile 9020 last 0 end 0, expected tile 9020 last 0 end 0, data differs
    PHASES SIM: FAIL, 3 of 3 runs failed at 16 kernel phases

On the new RTL: ``PHASES SIM: PASS, 3 runs at 16 kernel phases`` (about 3 minutes, 70 s of it the build).

Register port and the core reset
--------------------------------

The port's ``core_ready`` came straight from a reset synchronizer on ``reg_clk`` whose second stage the pin sets
asynchronously, so it fell with ``core_rst_n``. The port's state machine reads it in WAIT and TAKE and decides its three state
flops, ``request`` and ``reg_ack`` at one edge. A fall inside that edge's capture window can leave each of them with the value
for either side, and some mixtures hang the port until ``reg_rst_n`` (for example state HOLD with ``request`` and ``reg_ack``
both low: the master waits for ``reg_ack`` and the port for ``reg_req`` to fall). A plain two-flop synchronizer
(``u_core_ready_sync``) now follows the reset synchronizer, so only its first flop samples the fall.

``make reg-port-sim`` runs the port with its synchronizers, the real core side and a register model in Icarus. For each
``reg_clk`` edge of a write and of a read, with a master that raises its next request at once and one that waits 8 cycles,
two copies run from the same state with the fall 0.1 ps before and after the edge; the flops that differ just after the edge
are the ones that sampled it, and a third copy runs on from every mixture of their early and late values. With the fix only
``u_core_ready_sync.u_stage1`` ever differs::

    TOTAL write back-to-back: 24 combinations, 0 fail (0 hung); at the edges where flops sampled the fall: 24, 0 fail (0 hung)
    TOTAL write spaced: 24 combinations, 0 fail (0 hung); at the edges where flops sampled the fall: 24, 0 fail (0 hung)
    TOTAL read back-to-back: 24 combinations, 0 fail (0 hung); at the edges where flops sampled the fall: 24, 0 fail (0 hung)
    TOTAL read spaced: 24 combinations, 0 fail (0 hung); at the edges where flops sampled the fall: 24, 0 fail (0 hung)
    LATEST reg_ack rise while core_rst_n was low: reg_clk edge 2 of the reset
    REG PORT SIM: PASS (96 combinations)

With the synchronizer bypassed (the structure before the fix), the state flops sample the fall at the WAIT to TAKE edge (8
mixtures) and at the TAKE edge (16)::

    FAIL write spaced edge 8, 1 of 16: T1 hung without reg_ack: port HOLD request 0 reg_ack 0 acknowledge_sync 0 core_ready 1, core IDLE acknowledge 0
    FAIL write spaced edge 7, 1 of 8: T1 hung without reg_ack: port HOLD request 1 reg_ack 0 acknowledge_sync 1 core_ready 1, core HOLD acknowledge 1
    TOTAL write spaced: 34 combinations, 14 fail (11 hung); at the edges where flops sampled the fall: 24, 14 fail (11 hung)
    REG PORT SIM: FAIL, 56 of 136 combinations fail, 40 of them hung

The port now sees a core reset at the second or third ``reg_clk`` edge after the pin falls, one edge later than before, and
``reg_ack`` may rise at the first three edges. The interface document gives that bound and the outcome of an access that the
port acknowledges before it has seen the reset: complete, a read with the value from before the reset, a CONTROL write undone
by it. A core reset that ends before the core side has seen the port's request fall makes the core perform that access once
more. At 8 ns this did not occur in the unit test; with ``reg_clk`` at 12 and 20 ns it did, in 2 and 4 of 88 mixtures of read
transfers, which the unit test then counts as failures, since it holds the stricter outcome. The target runs at 8 ns only.

The testbench's register monitor
--------------------------------

The monitor reported a rise of ``reg_ack`` during a core reset only more than 32 ns after the fall, and every core reset of
the bench but one is shorter than that, so it could not fail. It now counts ``reg_clk`` edges while ``core_rst_n`` is low and
fails on a rise at the fourth edge or later, and reset_core adds twelve core resets of 40 cycles that fall 0.3 ns before a
``reg_clk`` edge of a staging write (on the new RTL, acknowledges rose at edges 1, 2 and 3 in 2, 1 and 0 of them). With both
``core_ready`` conditions removed from grd_reg_port.sv, the bench fails in that run::

    fail run/test=reset_core: BENCH FAIL 1 errors, after: ERROR 7949.300 ns (reset_core): reg_ack rose while core_rst_n is asserted, at reg_clk edge 4 after its fall

and the other ten runs pass. On the new RTL the bench passes 15 of 15.

With both fixes and the new testbench, the sign-off command's lock, design, bench, coverage and mutants checks pass on the
top (bench 15 of 15, coverage 100% of lines and branches with the one listed exclusion, mutants 30 of 30 and 20 of 20 caught,
one of each set proved equivalent). Not run here: equivalence, crossings and the gate runs on a netlist of the new RTL, which
come with the top's rebuild (top-grt-16 and after).
