# GRD front end

The GRD front end is the visibility tiling and gridding stage of a radio spectral imaging accelerator. Records arrive on the
west port, eight slices (one per fine channel) sort them into 24 x 24 uv tiles and grid each with a separable 8 x 8 kernel
into 32 x 32 patches of complex accumulators, and the top level merges the patches onto the east port in tile order. It is
built on ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts, as one hardened slice (`grd_slice`) placed eight times and
a top level (`grd_top`).

<img src="doc/images/grd_slice_routed.png" width="300" alt="grd_slice after detailed routing"> <img src="doc/images/grd_top_routed.png" width="400" alt="grd_top after its first detailed routing pass">

*Left: the slice after detailed routing (slice-route-3), cells coloured by unit: twelve SRAMs in three rows of facing pairs
with each bank's read-modify-write logic in its channel, and the logic band along the south pin edge. Right: the top after
its first detailed routing pass (top-route-3, on the RTL and flow before the wire plan; the flow's final routing image,
reduced), with the router's violations (white) along the spine and over the slices next to it.*

**Status: not signed off.** The slice is rebuilt on the frozen RTL with its pins spread for the top's wire plan, routed with
no violation, and its whole `signoff run` (slice-signoff-3, on the database of slice-eco-2, built with the flow of commit
2c1b85d) passes 24 checks, among them slack in both modes at both corners, equivalence, DRC, LVS, bench, coverage and mutants
(30 of 30 and 19 of 20). Open at the slice: the static drop, clock slew on 19 pins, one pin 1.9 ps over the slew limit, and
two gate-level runs of `reset_core` from random starts, which stop on an assertion whose arming flag takes a random reset
value for a reset. The top is not routed past its first pass (top-route-3, on the RTL before the wire plan). Its RTL now has
narrower buses and its flow a wire plan that puts the long buses over the slices, but the global routes of the plan still
overflow (top-wireplan-1 and -2), most of it in rows of cells over the slices to which the router's model of the reserved
tracks gives no capacity. The slice's own clock trunk (slice-cts-5) and the top's own core_clk trunk (top-cts-7) are in the
flow and met their skew budgets at the clock tree stage, and the slice's supply grid by column (slice-ir-1) read 0.25 to
0.27% per rail in the flow's own drop analysis; none of these three has been through a complete build or sign-off yet. `make signoff` has not
been run from a clean checkout in one go. Every miss stands in signoff/pending with its figure.

Figures below come from the runs named (runs/runs.rst gives each run's RTL commit).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Clock `core_clk`, slice, setup | 941 ps at SS | +17.5 ps, sign-off timing with extracted parasitics, both modes | slice-signoff-3 | met |
| Hold, slice | no violation at FF or SS | +5.6 ps after 20 Vt swaps | slice-signoff-3 | met |
| Clock `core_clk`, top | 941 ps | setup -295 ps and hold -368 ps at SS on the first routing pass; -142 ps after the top's own tree (scan ports only), not routed | top-route-3, top-cts-7 | open |
| Throughput, cycles per visibility per slice | at most 32 | 32.46 in the bench's workload run; 65.83 visibilities a closed bucket, and the east port idle 388 of 9,348 cycles while a slice waits for a free patch buffer after a tile crossing | bench, make accounting | missed, listed in signoff/pending |
| East port cycles per patch | at most 256 | 256 (`FIGURE patch_cycles`) | bench small_buckets | met |
| Record to bucket write | at most 13 cycles | 13 by RTL assertions per unit (6 top, 7 slice) | bench | met in simulation |
| Slice patch read to east edge | at most 8 cycles | 7 for the west column, by RTL assertion | bench | met in simulation |
| Bench | every run passes, under 40 s | 15 of 15 items at the top, 14 of 14 at the slice | slice-signoff-3 | met |
| Mutants | 85% and 70% caught | top 29 of 30 and 20 of 20, slice 30 of 30 and 19 of 20; survivors below | sign-off mutants | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion with its reason | sign-off coverage | met, in CI |
| Slice size | about 26,000 cells (ceiling 95,000 after the first synthesis) | 47,144 synthesized cells at 4 phases | slice-signoff-3 | over plan, see specification |
| Outline | slice at most 21,600 um2, top at most 199,300 um2 | slice 117.936 x 183.072 um (21,591 um2), top 515.8 x 386.3 um (199,254 um2), ratio 1.335 | slice-signoff-3, top-wireplan-2 | met |
| Slice utilization at floorplan | 53% | 53.2% | slice-place on the frozen RTL | met |
| Channels | at most 12 um | spine 11.8 um, channels 12.0 um | top-wireplan-2 | met |
| Skew across the hierarchy | at most 100 ps | 540.4 ps at SS on the first routing pass; 52 ps at SS and 43 ps at FF after both own trees with placement parasitics (slices at their mid insertion), not routed | flat timing on top-route-3, top-cts-7 | open |
| SLVT share | at most 28% of cells | 1.9% of the routed slice, 0.7% of the top's cells | slice-route-3, top-route-3 | met |
| Static IR drop | 2.5% (0.5% slice, 2.0% top) | slice 1.16% on VSS, 0.75% on VDD; 0.25 to 0.27% with the grid by column in the flow's own analysis, not signed off; top not measured | slice-signoff-3, slice-ir-1 | missed at the slice, open at the top |
| Padding, reserved tracks | zero, zero | slice 0 of 1,448 padded cells, 0 shapes on reserved M6 tracks; top 0 of 145, 0 on reserved M7 tracks | slice-route-3, top-route-3 | met |
| Trunks on trunk layers | at least 90% | slice 90.4% on M5 and M6; top 93.6% on M6 and M7 | slice-route-3, top-route-3 | met |
| Detailed routing | no violation | slice 0; top 40,721 after its first pass | slice-route-3, top-route-3 | met at the slice |
| Top global route | no overflow | 38,220 before the wire plan, 56,957 with it | top-grt-3, top-wireplan-2 | open |
| Clock slew | at most 60 ps at TT | slice 81.7 ps on 19 of 8,028 pins (stock tree); 45 ps with the slice's own trunk, not routed | slice-signoff-3, slice-cts-5 | missed |
| Sign-off of the slice | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; gatesim, electrical, clocks and ir open, each in signoff/pending | slice-signoff-3 | open |
| Scan shift through every chain | every chain | slice: both chains (8,028 flops) shift on slice-eco-2's final netlist; top: 20 chains with 69,106 scan flops on the first routed top's netlists | scan-sim, slice-signoff-3, top-route-3 | met at the slice, earlier build at the top |
| Four-state reset | no unknown control output | none unknown after reset | reset-sim | met |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: see above; top: SIGNOFF FAIL on its first routing pass (top-route-3) | slice-signoff-3, top-route-3 | open |

The top's surviving mutant holds the first stage of the east port's reset synchronizer out of reset. It only releases the
east-port flops one cycle earlier, while the merger logic that feeds them is still in reset, so no port differs for any core
reset of the specified minimum length. Only a reset of about one cycle, which the specification does not define, would show
it. The slice's surviving mutant holds bit 19 of the GRIDDED counter's adder at zero, so the count would fall back to zero at
2^19 instead of going on. No input that the specification allows shows it in a run of usable length: GRIDDED is read-only,
every core reset clears it, and each gridded visibility holds its slice for 32 cycles, so reaching 2^19 visibilities takes at
least 2^24 core cycles (15.8 ms) without a core reset, about 85 times the whole bench.

The throughput goal is missed on realistic tracks. Gridding itself takes exactly 32 cycles per visibility. At 65.83
visibilities per closed bucket the east port needs 31.11 cycles per visibility with no gap, and it idles 388 cycles in the
workload's steady state: a slice whose track crosses a tile fills both patch buffers, and its next bucket waits until the
merger has flushed its first patch, while the tile order makes the east port wait for that slice (the condition that the
specification's Throughput section describes). The reference model gives 33.15 over 40 epochs.

Known weaknesses of the project's own checks: the bench takes close to its 40 s of simulation and more on a busy machine; the
four-state reset simulation also passes with a reset much shorter than the specified minimum, so it shows that nothing stays
unknown, not that the minimum lengths are right; the scan simulation has no delays, so shift-path hold is left to timing; the
modules' assertion arming takes a random low on unreset reset pipeline flops as a reset (the two gate-level misses above);
the slice's layout reaches 11 nm past its LEF outline at the north edge (the views' outline check reports it); chain 0 of the
rebuilt slice closes at the far corner from its pin, 280 um away through five repeaters.

## Test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the sign-off command's lock, design, bench,
mutant and coverage checks, takes the slice through global placement, runs the early sign-off on the placed slice and the synthesized top,
and holds the placed slice to its floorplan and scan targets (`scripts/check_floorplan.tcl`). A placement check reads the placed
slice with the committed constraints and fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
or an unconnected supply. CI also runs the four-state reset simulation. Known misses stand in `signoff/pending` with their
figures.

`make model` runs the two Murphi models (rumur, outside CI). `make bench` runs the testbench through the sign-off command.
`make signoff` builds both levels to GDS and runs the sign-off command at each level, then the project's own checks: scan shift
through every chain (`make scan-sim`), the four-state reset simulation (`make reset-sim`), the rule report of each routed level
(`make rule-report`: utilization, SLVT share, padding, reserved tracks, trunk layers) and flat timing across the hierarchy with
skew per domain (`make flat-timing`). Each of these is shown failing on a bad input that it makes itself. It takes hours and
has not been run from a clean checkout in one go; its stages and checks were run one at a time (runs/). The flow stages can also be run one at a time
(`make slice-route`, `make slice-eco`, `make top-cts`, ...); the slice's hold ECO (`flow/scripts/slice_eco.tcl`) writes its
own flow variant (`build/flow/grd_slice/results/asap7/grd_slice/eco/`), which the views, the top and sign-off read. The top
can start from the slice's clock-tree views with `SLICE_ABSTRACT_DB=build/flow/grd_slice/results/asap7/grd_slice/base/4_cts.odb`.
`scripts/bump_sources.tcl` regenerates the top's bump feed points (`signoff/grd_top_bumps.toml`) from its floorplan.
`make accounting` runs the bench's workload run with read-only probes into the slices and prints where every cycle goes
(outside sign-off, since the sign-off bench may not reach inside the design). `scripts/wire_plan.tcl` counts the placed top's
nets across each vertical cut by function.

## Hand-off views

`make views` (also the last step of `make signoff`) writes into `build/views/<level>/`, for `grd_slice` and `grd_top`, from
the databases that sign-off reads: `<level>.gds` (the top with the eight slices merged), `<level>.lef` (the slice abstract,
and a block abstract with the reserved M7 tracks open), `<level>_{slow,fast,typical}.lib`, `<level>.v` and `<level>_power.v`
(routed netlist without and with supply pins and physical cells), `<level>_{slow,fast,typical}.spef` and
`<level>_{func,shift}.sdc`. Each view is read back once by the tool that uses it, and the target fails when a read fails
(each read is shown failing on a damaged copy). On slice-eco-2 every slice view reads back, the Liberty model within a
median 1.5 ps of the netlist with its SPEF, except the GDS outline check (11 nm over, in signoff/pending); the top's views
wait for a routed top. The rule report of each routed level (`make rule-report`, into
`build/rules/`) gives utilization, SLVT share, padding, reserved tracks and trunk layers; on slice-route-3:

```
utilization      57.7% (7571 um2 of cells in 13131 um2)                     reported (53% at floorplan)    PASS
slvt_share       1.9% (964 of 51598 cells)                                  at most 28%                    PASS
padding          0 of 1448 padded cells closer than 0.054 um                0                              PASS
reserved_tracks  0 shapes on M6 reserved tracks                             0                              PASS
trunk_layers     90.4% of 9370.1 um on 574 trunk nets                       at least 90% on M5-M6          PASS
```

The rule script that the build applies to a run-time copy of the kit (`flow/scripts/rules.tcl`) is part of the hand-off; the
integration notes say what it adds and how to apply it.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at both levels signs the block
off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and rumur. `.ci/run` installs what comes from Debian's packages.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: lib (SRAM, clock gate and synchronizer wrappers), slice, top |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and the Murphi protocol models |
| tests/cases/, tests/reset/ | inputs that the project generates, with their generator named in each file; the four-state reset bench |
| constraints/ | SDC per level, both modes |
| flow/ | flow settings per level and the hook scripts (rules, floorplan, power grid, scan) |
| designs/, signoff/ | sign-off configuration per level, locked limits, pending items |
| scripts/ | own checks (floorplan, placement, scan shift, reset, rule report, flat timing) and generators |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | the table of runs and a record of each run that decided something |
