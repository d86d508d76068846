slice-cts-5 and slice-grt-4: the slice's own clock trunk with balanced branches
===============================================================================

The slice's clock now has a trunk of our own (``flow/scripts/slice_clock_trunk.tcl``). A root buffer at the clock pin
drives a centre buffer in the middle of the slice, whose H ends at four column buffers in the two pin channels between the
SRAM pairs, so every column buffer is the same wire length from the pin. Each column buffer drives four row buffers along
its channel, and each row buffer drives taps of at most eight loads at their centre. A tap drives clock gates directly, a
head buffer for the free registers of its region, or an SRAM's own buffer (an SRAM clock pin loads 25 fF). The tree
builder then builds only the leaves, below the gates and the free heads, from a ``-clk_nets`` list. The clock gates are
moved up to 30 um towards their registers before the tree and held there, because the tree builder otherwise moves them
up to 70 um on its own, after their taps are chosen.

The cause of the old skew was the depth of the gated branches, not the trunk. Below a gate the tree builder gives a net of
16 registers two buffers and a net of 112 to 256 three, and a gate whose registers spread over 100 um (the sorter's s1
gate, the gridder's entry gate) gets long leaves as well, so branch delays from the gate's clock pin ranged from about 80
to 200 ps. ``clock_tree_post.tcl`` therefore balances branches after the tree. Each branch is timed at SS by the mean
arrival at its registers. A late branch moves to an early tap beside the row or column buffer it skips, and an early
branch gets pad buffers (BUFx2 to BUFx16f, LVT), shared by the branches of a tap that need as many, then trimmed along
that ladder. The target is the one that needs the fewest changes::

    Clock trunk: 35 taps, 216 leaf nets for the tree builder
    Clock leaves split: 6, with 13 buffers
    Clock branches: 228, target 356 ps, 5 early taps, 171 pads, branch means -9.8 to +23.6 ps
    [INFO RSZ-0032] Inserted 2093 hold buffers.

The long-leaf split now copies the leaf buffer for each section, fed from its own input, instead of adding a stage, so the
split registers are not late on their neighbours. Both trees were built on the same placed slice (outline 117.9 x
183.1 um, before the slice pins were spread), the stock one by the flow as it was. Arrival is at the clock
pins of the registers and SRAMs (clock gates left out), without derate, from our own timing session at each corner.
"Skew" is the largest minus the smallest arrival, with the 1st to 99th percentile in brackets.

==========================================  ==========================  ==========================
Figure                                      Stock tree                  Own trunk
==========================================  ==========================  ==========================
Insertion at SS, min / mean / max (ps)      305 / 364 / 470             326 / 343 / 365
Skew at SS (ps)                             165 (113)                   39 (32)
Insertion at FF, min / mean / max (ps)      177 / 210 / 270             195 / 213 / 231
Skew at FF (ps)                             93 (64)                     36 (23)
``report_clock_latency`` skew, SS / FF      181 / 101                   60 / 45
Worst clock-pin slew at TT (ps)             99, 15 pins over 60         45, none over 60
Clock gates, mean arrival at SS (ps)        291                         252
Hold buffers at the tree                    3,618                       2,093
Setup / hold after repair (ps)              +8.3 / +5.9                 +9.0 / +4.8
==========================================  ==========================  ==========================

``report_clock_latency`` takes the early arrival at the first pin against the late one at the last, which adds about 20 ps
at SS. Global routing (slice-grt-4) had no overflow (M2 49%, M3 61%, M5 29%, M6 13%), and with its parasitics the skew is
45 ps at SS (36 ps between percentiles) at a mean insertion of 357 ps, 35 ps at FF, and the worst clock-pin slew 54 ps at
TT. Repair there ended at +10.3 ps setup and +8.0 ps hold with 104 hold buffers, and the flow's closing report gives
+2.7 ps. The tightest path is the enable of a closed-bucket clock gate, which is clocked about 170 ps before the
register that launches the enable and has 78 ps of setup. With the gates moved the whole way to their registers it missed by 14 ps,
hence the 30 um limit.

What limits the result is the few wide gated branches. They set the target, and every smaller branch is padded up to them,
which costs the 171 pads and keeps the mean insertion near 343 ps. Their own leaves differ by up to 20 ps, which the
balance by branch means does not see. Mean insertion at FF did not improve at all.

Not checked: the share of trunk length on M5 and M6 needs detailed routing. From the global-route guides it is 98.8% of
9,489 um on 764 trunk nets, against 99.0% for the stock tree on a later placement, but the guides leave out the drops to
the pins, which probably cost slice-route-2 most of its ten missing points. The new tree has 2,447 trunk pins against 2,031, so the routed share may
miss 90% again. The sign-off clocks check (slew and port registers against the mean) was not run, and the later
placement of the current build, with its spread slice pins, was not tried.
