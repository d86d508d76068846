Runs
====

Every run of the flow that decided something, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with scan flops,
clock gates, 5% derate and 28 ps of setup uncertainty. Up to placement it is the flow's report with ideal clocks; from the clock
tree on it is the repair's final line with placement or global-route parasitics, which includes the flow's margins (setup 10 ps,
hold 15 ps up to slice-cts-1 and 8 ps after). After detailed routing it is our own timing of the routed database with
parasitics extracted by OpenRCX and the functional-mode SDC. Hold is at the fast corner. Overflow is from global routing, DRC the detailed
router's violation count after its last finished pass.

===============  =======  =============  ========  ========  =========  ========  =====  ========================================
Run              RTL      Stage reached  WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Size
===============  =======  =============  ========  ========  =========  ========  =====  ========================================
slice-synth-1    41a367e  synthesis      --        --        --         --        --     58,777 cells, 7,640 um2 + SRAM, 8 phases
slice-place-1    41a367e  placement      -169.6    -25.0     --         --        --     outline 98.9 x 238.8 um
slice-place-2    working  placement      -260.5    -19.0     -12.4      --        --     53,605 cells, SLVT 24.1%, 53.4%
slice-place-3    working  placement      -235.8    -12.8     --         --        --     8 phases
slice-place-4    b146301  placement      -302.0    -18.6     --         --        --     4 phases, outline 98.9 x 217.6 um
slice-place-5    b146301  placement      -265.8    -14.5     -12.6      0         --     46,566 cells, 52.7%
slice-place-6    f7ec492  placement      +26.9     0.0       -12.8      0         --     46,478 cells, 52.6%, SLVT 0%
top-place-1      d0154d4  placement      0.0       0.0       -6.0       --        --     34,194 cells, 439.8 x 454.8 um
slice-place-7    f7ec492  placement      -32.8     -0.14     --         --        --     outline 117.9 x 183.1 um, 52.9%
slice-cts-1      f7ec492  clock tree     +9.3      0.0       +12.3      --        --     8,550 hold buffers, 57,312 cells
slice-grt-1      f7ec492  global route   +10.0     0.0       +15.0      0         --     stock M6 tracks (reserved ones open)
slice-route-1    f7ec492  detail route   --        --        --         0         14570  stopped in its second pass
slice-cts-2      f7ec492  clock tree     +10.2     0.0       +4.4       --        --     reserved tracks, 6,597 hold buffers
slice-grt-2      f7ec492  global route   +10.2     0.0       +8.0       0         --     55,875 cells, 59.7%, SLVT 1.2%
slice-route-2    f7ec492  detail route   +25.8     0.0       -6.8       0         0      55,875 cells, sign-off timing
top-place-2      f7ec492  placement      0.0       0.0       --         --        --     515.8 x 386.3 um, ratio 1.335
top-cts-1        f7ec492  clock tree     --        --        -186.6     --        --     stopped (RSZ-0060), ideal-clock views
top-cts-2        f7ec492  clock tree     --        --        -78.6      --        --     stopped (RSZ-0060)
top-cts-3        f7ec492  clock tree     -99.8     -0.63     +7.0       --        --     8,994 hold buffers
top-grt-1        f7ec492  global route   --        --        --         yes       --     stopped: no capacity over slices
slice-eco-1      f7ec492  hold ECO       +25.8     0.0       +1.9       0         0      12 Vt swaps, sign-off timing
top-cts-4        3cbaf3d  clock tree     -117.8    -0.60     +5.9       --        --     9,517 hold buffers, ECO slice views
top-grt-2        3cbaf3d  global route   --        --        --         48,705    --     stopped: horizontal overflow
top-cts-5        bc7f656  clock tree     --        --        --         --        --     stopped: 12,118 hold buffers not legal
top-cts-6        bc7f656  clock tree     -199.7    -2.10     +6.0       --        --     6,019 hold buffers, chains by clock net
probe-bus-place  bc7f656  global route   --        --        --         >47,807   --     stopped: bus registers in channels
top-grt-3        bc7f656  global route   --        --        --         38,220    --     overflow allowed, no clock NDR
top-route-3      bc7f656  detail route   -295.1    -9.98     -367.9     38,220    40721  first detailed pass only, GDS, sign-off
slice-signoff-2  bc7f656  sign-off       +25.8     0.0       +1.9       0         0      slice-eco-1 database, frozen RTL
slice-cts-3      bc7f656  clock tree     -9.8      --        +7.4       --        --     3,458 hold buffers, leaves split, trial
top-wireplan-1a  286026c  global route   --        --        --         48,020    --     narrowed buses, placed-slice views
top-wireplan-1b  2c1b85d  global route   -2254     -1445     -2473      58,784    --     patch pins spread; views without tree
slice-cts-4      bc7f656  clock tree     +11.2     0.0       +7.9       --        --     new pins, 3,156 hold buffers, 13 leaves split
slice-grt-3      bc7f656  global route   +10.3     0.0       +8.0       0         --     new pins; 172 hold buffers
slice-route-3    bc7f656  detail route   --        --        --         0         0      517,059 vias
slice-eco-2      bc7f656  hold ECO       +17.5     0.0       +5.6       0         0      20 Vt swaps, own timing of the routed slice
slice-cts-5      bc7f656  clock tree     +9.0      0.0       +4.8       --        --     own trunk, skew 39 ps at SS, 2,093 hold buffers
slice-grt-4      bc7f656  global route   +10.3     0.0       +8.0       0         --     own trunk, skew 45 ps at SS, slew 54 ps at TT
top-wireplan-2   2c1b85d  global route   -196.5    -3.38     +7.2       56,957    --     bands on own rows, slice-cts-4 views
top-cts-7        627f5a6  clock tree     -142.0    -0.87     +8.0       --        --     own core_clk trunk, 855 hold buffers
slice-signoff-3  bc7f656  sign-off       +17.5     0.0       +5.6       0         0      slice-eco-2 database, 24 checks pass
slice-ir-1       bc7f656  global route   --        --        --         0         --     grid by column, drop 0.25-0.27% (PSM)
slice-cts-6      bc7f656  clock tree     +8.6      0.0       +5.1       --        --     trunk, grid by column, spread pins; 1,952 hold
slice-grt-5      bc7f656  global route   +1.5      --        --         0         --     same; 315 hold buffers, M5 31%, M6 18%
throughput-1     working  bench          --        --        --         --        --     vis_cycles 32.00 (was 32.46), not hardened
slice-route-4    bc7f656  detail route   +10.4     0.0       +1.6       0         0      21 passes, 1 h 52 min at 8 threads
slice-eco-3      bc7f656  ECO            +10.4     0.0       +5.1       0         0      1 slew and 9 hold Vt swaps, each timed
slice-signoff-4  bc7f656  sign-off       +10.4     0.0       +5.1       0         0      25 pass; VSS drop 5.19% open, VDD 0.16%
top-grt-4a       a50a317  global route   --        --        --         20406     --     router model fixed (probe-grt-2)
top-grt-4e       eb9553d  global route   --        --        --         11900     --     M2, M3 at 25%, wires estimated on M6
top-grt-4f       eb9553d  global route   -54.1     -0.16     +8.0       10973     --     same on the routed slice's views
top-grt-4g       eb9553d  global route   -53.1     -0.16     +8.0       11450     --     node cells under the patch pins
top-grt-4h       working  global route   -53.4     -0.16     +7.7       11180     --     bands 20 um farther out, put back
top-grt-4i       working  global route   --        --        --         10087     --     probe: M4 cut 15% in place of 25%
slice-route-5    1063136  detail route   -0.1      0.0       +1.4       0         0      rows off the pin strip; 7 passes, 55 min
slice-eco-4      1063136  ECO            +15.2     0.0       +5.2       0         0      8 setup, 1 slew and 13 hold Vt swaps
slice-signoff-5  1063136  sign-off       +15.2     0.0       +5.2       0         0      24 pass; VSS 0.18%; leaf slew, scan_in, rtl
top-grt-5k       2315e5a  global route   --        --        --         5981      --     spine M6 straps 0.16 um every 5.12 um
top-grt-5l       working  global route   --        --        --         5356      --     probe: 5k and M4 cut 15% in place of 25%
slice-route-6    b9ce9fe  detail route   +19.4     0.0       -0.2       0         0      scan inputs buffered, 78 leaf moves; 63 min
slice-eco-5      b9ce9fe  ECO            +19.4     0.0       +0.7       0         0      2 slew and 13 hold Vt swaps
slice-signoff-6  b9ce9fe  sign-off       +19.4     0.0       +5.0       0         0      26 pass; one scan hop 324.5 ps slew
top-grt-6a       1fea3d1  global route   --        --        --         6070      --     views of slice-eco-4, 10 iterations
top-grt-6b       working  global route   --        --        --         6908      --     probe: soft blockage, spine of column 1
top-grt-6c       1fea3d1  global route   --        --        --         1921      --     6a with 30 iterations
top-grt-6d       working  global route   --        --        --         6181      --     probe: chain inverters in the channels
top-grt-6e       working  global route   --        --        --         740       --     6d with 30 iterations; now in the flow
top-grt-7        7347c93  global route   -83.5     -0.39     +7.8       988       --     flow, chain in channels, slice-eco-6 views
top-grt-8a       working  global route   --        --        --         2523      --     probe: repeaters along rows, 15 iterations
top-grt-8b       working  global route   --        --        --         2481      --     probe: 8a and top scan stitching, 15 iterations
top-grt-8c       working  global route   --        --        --         751       --     probe: 8b and strong inverters, 15 iterations
top-grt-8d       working  global route   -109.0    -0.46     +8.0       261       --     repeaters beside drivers; now in the flow
top-grt-8e       working  global route   --        --        --         1018      --     probe: 8d and strong inverters, 15 iterations
top-grt-8f       c0cce8a  global route   -109.0    -0.46     +8.0       273       --     probe: 8d with 60 iterations
top-grt-8g       working  global route   --        --        --         325       --     probe: density cap over column 0's spine, report after 30
top-grt-9a       working  global route   -111.1    -0.42     +8.0       178       --     gated trees in one level
top-grt-9b       working  global route   -111.1    -0.42     +8.0       115       --     probe: 9a and M6 cut 20%
top-grt-9c       working  global route   -111.6    -0.75     +2.4       9408      --     probe: record stages under their pins, 10 iterations
top-grt-9d       working  global route   -111.6    -0.75     +2.4       8740      --     probe: 9c and M6 cut 20%, 10 iterations
top-grt-9e       working  global route   -105.8    -0.35     +6.0       6549      --     probe: 9d, single-input cells only, 10 iterations
top-grt-9f       working  global route   -109.0    -0.35     +7.9       182       --     probe: 9a, repeaters at band registers, single-input
top-grt-9g       working  global route   -109.0    -0.35     +7.9       200       --     probe: 9f and M6 cut 20%
top-grt-9h       working  global route   -109.6    -0.36     +7.7       119       --     9b and single-input cells only; now in the flow
top-grt-9i       working  global route   -109.6    -0.36     +7.7       0         --     diagnostic: 9h with clock nets on M2-M7
top-grt-10a      working  global route   -105.1    -0.34     +7.5       777       --     probe: gate copies every 30 um, with trees
top-grt-10b      working  clock tree     -106.9    -0.34     +5.9       --        --     probe: gates at registers, ICGx2; slew 156.5 ps
top-grt-10c      working  clock tree     --        --        --         --        --     probe: ICGx5, 12 in 15 um; DPL-0036
top-grt-10d      working  global route   -106.8    -0.54     +7.1       2726      --     probe: ICGx5, 16 in 20 um; report after 30
top-grt-10e      52bd942  global route   -109.6    -0.36     +7.7       140       --     probe: 9h without M6 supply ports
top-grt-10f      working  global route   -109.6    -0.36     +7.7       103       --     M6 cut 16%; now in the flow
top-grt-10g      52bd942  global route   -109.6    -0.36     +7.7       28        --     diagnostic: 9h, clock nets on M4-M7
top-grt-10h      52bd942  global route   -109.6    -0.36     +7.7       0         --     diagnostic: 9h, clock nets on M2-M7, guides
top-grt-10i      52bd942  global route   -109.6    -0.36     +7.7       1114      --     diagnostic: 9h with -use_cugr, its own units
top-grt-10j      working  global route   -109.7    -0.36     +7.6       103       --     probe: 10f, feed trees keep their levels
top-grt-10k      working  global route   -110.0    -0.36     +7.5       0         --     probe: 10f, port registers on own feeds
top-grt-10l      82e6278  global route   -109.2    -0.35     +7.6       123       --     the flow on a fresh build, 12 threads
top-grt-10m      working  global route   -107.7    -0.34     +6.6       463       --     probe: 10l, port registers on own feeds
top-grt-11a      7a2b2e3  global route   --        --        --         123       --     stopped in the repair after 95 min
top-grt-11b      4635e94  global route   --        --        --         123       --     one pass per incremental route; stopped
top-grt-11c      4635e94  global route   -207.0    -14.27    +8.0       123       --     probe: 11b's route resumed, repairs run
top-grt-12a      332155f  global route   --        --        --         123       --     route step, 47 min; stopped (EST-0005)
top-grt-12b      332155f  global route   -255.0    -2.41     +5.3       123       --     repair step on 11b's route, 20 min
top-route-4      332155f  detail route   --        --        --         123       929k   first pass of 12b, then stopped
top-grt-12c      0a2b28a  global route   -275.6    -2.15     +7.0       0         --     port buffers at ports; fresh build
top-grt-12d      0a2b28a  global route   -249.4    -2.28     -1.9       123       --     repair step with leaf tuning, 11b's route
top-grt-12e      81f8fac  global route   -275.5    -2.45     +8.1       0         --     probe: 12c, delay cells for hold; not kept
top-route-5      0a2b28a  detail route   --        --        --         0         42k    12c; 42,055 after 6 passes; stopped
top-grt-13a      3816b7d  placement      --        --        --         --        --     probe: target density 35%
top-grt-13b      3816b7d  placement      --        --        --         --        --     probe: 60%, spine blockage; not kept
top-grt-13c      working  global route   -270.9    -1.41     -162.8     0         --     density 35%; fresh build
top-grt-13d      d4049f8  global route   -274.0    -1.83     +4.0       0         --     density 30%; fresh build
top-grt-13e      d4049f8  detail route   --        --        --         0         67k    probe: 13d's first pass and report
top-route-6      d4049f8  detail route   --        --        --         0         3056   13d; 3,056 after 12 passes; ended in 13th
top-route-7      working  detail route   --        --        --         0         63k    13c; 63,138 after 1 pass; stopped
top-grt-13f      d73d562  global route   -249.5    -3.93     +7.7       0         --     middle channel foot kept clear
top-route-8      d73d562  detail route   --        --        --         0         2020   13f; 2,020 after 9 passes; stopped
top-grt-14a      c0ff9c5  global route   -278.6    -2.61     +5.0       0         --     clock gates and feeds by place; 13f placed
top-route-9      c0ff9c5  detail route   --        --        --         0         1069   14a; 13 passes, the last set
top-signoff-1    7561918  sign-off       -206.3    -6.58     -9.9       0         1069   top-route-9, clock nets renamed
top-grt-15a      working  global route   -316.0    -14.21    -7.9       0         --     probe: west margin kept clear
slice-route-7    5300972  detail route   +21.9     0.0       +3.4       0         0      SLEW_MARGIN 10; 7 passes, 57 min
slice-eco-6      5300972  ECO            +21.9     0.0       +5.2       0         0      10 hold Vt swaps
slice-signoff-7  5300972  sign-off       +21.9     0.0       +5.2       0         0      26 pass; rtl on its tool row
rtl-fix-1        e036f59  bench          --        --        --         --        --     phase count, core_ready synchronizer
throughput-2     working  bench          --        --        --         --        --     vis_cycles 48.25, 300 and four of 8
slice-signoff-8  924a043  sign-off       +21.9     0.0       +5.2       0         0      fresh build, slice-eco-6's figures
top-grt-16a      e036f59  global route   -296.5    -4.38     +7.5       0         --     fresh build of the fixed RTL, 14a's flow
top-route-10     e036f59  detail route   --        --        --         0         2203   16a; 8 passes, the last set
top-signoff-2    6730f69  sign-off       -130.2    -8.59     +0.6       0         2203   top-route-10; ir and DRC open
===============  =======  =============  ========  ========  =========  ========  =====  ========================================

"working" marks runs on RTL between two commits, while the tiler was being re-pipelined, in throughput-1 the RTL of its
patch, and in top-grt-4h and 4i flow settings that were tried and not kept, and in top-grt-15a a probe that is not in the repository. Records of the runs that decided something: slice-synth-1 (size and phase count), slice-place-4 (sorter
timing), top-place-1 (first top placement), slice-place-7 (outline for a 4:3 block), slice-cts-1 (first clock tree, and the
reserved tracks that the platform dropped), slice-route-2 (first detailed route on the reserved tracks), top-route-1 (the
top's clock tree and global route on the slice's clock-tree views), probe-grt (the global router and the reserved tracks),
slice-eco-1 (sign-off timing of the routed slice and its hold ECO), top-route-2 (top-cts-4 and top-grt-2), probe-bus-place
(bus registers in the channels), top-route-3 (top-cts-5 to the top's first GDS and sign-off run) slice-signoff-2 (the slice's
sign-off run on the frozen RTL) slice-cts-3 (the slice's open fixes through its clock tree) top-wireplan-1 (the first global routes of the wire plan) slice-cts-5 (the slice's own clock trunk, on the placement before the pins were spread) top-wireplan-2 (the wire plan on views with a clock tree, and the router's capacity over the slices) top-cts-7 (the top's own core_clk trunk) slice-signoff-3 (the rebuilt slice's sign-off run), slice-ir-1 (the slice's supply grid), throughput-1 (the workload's
steady state and three changes against its losses), probe-grt-2 (the global router's capacity over a slice) 
slice-signoff-4 (the slice with trunk and grid by column, routed, ECO and sign-off) top-grt-4 (the wire plan at global
route with the router's model fixed), slice-route-5 (the slice rebuilt with the buffer release and its rows off the pin
strip, routed, ECO and sign-off) top-grt-5 (the spine's M6 straps narrowed), slice-route-6 (scan input buffers and sibling leaves, routed, ECO and sign-off) top-grt-6 (the distributor and the patch chain moved off the spine of column 1, and 30 iterations), top-grt-7 (the flow's own global route on slice-eco-6's views) and top-grt-8 (placement that keeps to the wire plan; the overflow of the stopped probes is the router's report after 15 iterations) top-grt-9 (clock trees and the spine of column 0; stopped probes after 10 iterations) and top-grt-10 (clock gates, the slice supply model and the clock layers; 10b to 10d stopped at or after the clock tree) and top-grt-11 (the route stage's repairs and the clock after the global route; 11c's slack is its repair's final line with global route parasitics) and top-grt-12 (the route stage in two steps, port buffers at their ports and the first detailed pass; top-route-4 and top-route-5 are in its record, and the slack of 12a to 12d is the repair step's last report with global route parasitics) and top-grt-13 (placement density at the west end of the spine; top-route-6 and top-route-7 are in its record, 13c ran the flow of d4049f8 at 35%, and its slack and 13d's are the repair step's last report with global route parasitics in the flow's mode) and top-grt-14 (the top's core_clk by place, on 13f's placement; its slack is the repair step's last report with global route parasitics in the flow's mode) and top-route-8 (13f's detailed route, stopped after nine passes for top-route-9) and top-route-9 (14a's detailed route, final stage and the top's sign-off run top-signoff-1, whose slack is the sign-off command's with extracted parasitics in the functional mode, on the final database with the clock nets renamed as commit 7561918 names them) and rtl-fix-1 (the phase count at both levels and the register port's view of the core reset) and throughput-2 (the workload run in steady state with uneven buckets; "working" is its testbench before the commit that records it) and top-route-10 (the top rebuilt from the fixed RTL through global route, top-grt-16a, detailed route, the sign-off run top-signoff-2, whose slack is the sign-off command's with extracted parasitics in the functional mode, and flat timing). The top-grt-4 rows give the slack of the clock tree's repair (placement parasitics),
whose only failing endpoints are scan ports and the slices' scan inputs, timed at 941 ps in the flow's SDC. slice-cts-6 and slice-grt-5 are the flow of commit 577d022, with all three slice changes together (spread pins, own clock trunk, grid by column), up to global route; its detailed route was started but had not finished when these records were written. From
slice-route-2 on, slack after detailed routing is the sign-off command's. Runs 1 to 3 had SLVT in synthesis (23 to 29.5% of cells, over the 28%
limit in run 3); from run 4 synthesis maps without SLVT and only timing repair may use it. Run 1 also put a flow-only
multicycle on ``scan_en`` and ``test_mode``, which drove 561 scan-enable endpoints at 941 ps; sign-off holds both constant in
each mode. Run 6 places the sorter fix: no endpoint fails, and the worst paths (+26.9 ps) run from the tiler's tile output to
the sorter's free list and from the input FIFO's read pointer into the tiler's first multiply stage.
