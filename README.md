# GRD front end

The GRD front end is the visibility tiling and gridding stage of a radio spectral imaging accelerator. Records arrive on the
west port, eight slices (one per fine channel) sort them into 24 x 24 uv tiles and grid each with a separable 8 x 8 kernel
into 32 x 32 patches of complex accumulators, and the top level merges the patches onto the east port in tile order. It is
built on ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts, as one hardened slice (`grd_slice`) placed eight times and
a top level (`grd_top`).

<img src="doc/images/grd_slice_routed.png" width="300" alt="grd_slice after detailed routing"> <img src="doc/images/grd_top_routed.png" width="400" alt="grd_top after its first detailed routing pass">

*The slice after detailed routing (run slice-route-2 in runs/), cells coloured by unit: twelve SRAMs in three rows of facing
pairs with logic columns along both sides, and the logic band along the south pin edge. Right: the top after its first
detailed routing pass (top-route-3; the flow's final routing image, reduced), with the router's violations (white) along the
spine and over the slices next to it.*

**Status: not signed off.** The RTL is frozen at commit bc7f656, after the change to how its assertions are armed that
gate-level simulation called for, and coverage is part of CI since then. The slice is routed, has a hold ECO by
threshold-voltage swaps and a GDS, and its whole `signoff run` on the frozen RTL (sign-off run slice-signoff-2, on the
database of slice-eco-1) passes 25 checks, among them gate-level simulation from random starts, equivalence of the frozen RTL
with the routed netlist, slack in both modes at both corners, DRC, LVS, bench, coverage and mutants. Three are open and
listed in signoff/pending with their figures: clock slew on one long leaf of a gated clock, a buffer at the scan outputs, and
the slice's share of the static drop. The top reaches a GDS only as a first pass (top-route-3): its spine's buses do not
leave the spine for the reserved tracks over the slices, global routing ends with 38,220 of overflow, and detailed routing
stops after its first pass with its violations left in the layout. Its whole `signoff run` is on record and fails as
expected for such a layout (routing, DRC, LVS shorts, slack, clocks, electrical, the power grid), while its function checks
pass on the top's netlists. The slice database was built from the RTL before the
freeze, which differs from it only in the simulation-only arming of the checks; a rebuild from the frozen RTL, with the
slice's open fixes, is the next run. The figures below come from the runs named (runs/runs.rst gives the RTL commit of
each); those of top-route-3, slice-signoff-2 and slice-cts-3 were made with the flow of the commit that added their records.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Clock `core_clk`, slice, setup | 941 ps at SS | +25.8 ps, sign-off timing with extracted parasitics, both modes | slice-eco-1 | met |
| Hold, slice | no violation at FF or SS | +1.9 ps at FF after 12 Vt swaps (was -6.8 ps on 3 endpoints) | slice-eco-1 | met |
| Clock `core_clk`, top | 941 ps | setup -295 ps and hold -368 ps at SS, sign-off timing of the first routing pass without repairs after global routing | top-route-3 | open |
| Throughput, cycles per visibility per slice | at most 32 | 32.46 in the bench's workload run; 33.15 over 40 epochs of the same tracks in the reference model | bench workload, model | missed, listed in signoff/pending |
| East port cycles per patch | at most 256 | 256 (`FIGURE patch_cycles`) | bench small_buckets | met |
| Record to bucket write | at most 13 cycles | 13 by RTL assertions per unit (6 top, 7 slice) | bench | met in simulation |
| Slice patch read to east edge | at most 8 cycles | 7 for the west column, by RTL assertion | bench | met in simulation |
| Bench | every run passes, under 40 s | 15 of 15 items at the top, 14 of 14 at the slice, 36.8 s of simulation | slice-signoff-2 | met |
| Mutants | 85% and 70% caught | top 29 of 30 and 20 of 20, slice 29 of 30 and 19 of 20; survivors below | sign-off mutants, slice-signoff-2 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion with its reason | sign-off coverage, slice-eco-1 | met, in CI since RTL freeze |
| Slice size | about 26,000 cells | 58,777 at 8 phases; 4 phases chosen, 46,500 placed, 55,875 after the tree and repair | slice-synth-1, slice-grt-2 | over plan, see specification |
| Slice utilization at floorplan | 53% | 52.9% | slice-place-7 | met |
| Block shape | 4:3, long side west to east | 515.8 x 386.3 um, ratio 1.335 | top-place-2 | met |
| Channels | at most 12 um | spine 11.8 um, channels 12.0 um, SRAM channels 10 and 12 um | top-place-2 | met |
| Skew across the hierarchy | at most 100 ps | core_clk 540.4 ps at SS over 69,028 registers, reg_clk 10.9 ps | flat timing on top-route-3 | open |
| SLVT share | at most 28% of cells | 1.2% of the routed slice, 0.7% of the top's cells | slice-route-2, top-route-3 | met |
| Static IR drop | 2.5% (0.5% slice, 2.0% top) | slice 0.98% on VSS, 0.85% on VDD; top not measured, its supplies are not in one piece (unconnected M7 edge straps) | slice-signoff-2, top-route-3 | missed at the slice, open at the top |
| Padding, reserved tracks | zero, zero | slice: 0 of 1,415 padded cells, 0 shapes on reserved M6 tracks; top: 0 of 145, 0 on reserved M7 tracks | slice-route-2, top-route-3 | met |
| Trunks on trunk layers | at least 90% | slice 89.6% on M5 and M6; top 93.6% on M6 and M7 | slice-route-2, top-route-3 | missed by 0.4 points at the slice |
| Detailed routing | no violation | slice 0 after 22 passes, 312,918 um of wire; top 38,220 global overflow and 40,721 violations after the first detailed pass | slice-route-2, top-route-3 | met at the slice |
| Clock slew | at most 60 ps at TT | 153 ps on 53 of 8,028 slice clock pins, one long leaf of a gated clock | slice-eco-1 | missed |
| Sign-off of the slice | SIGNOFF PASS | 25 checks pass; clocks, electrical (scan output buffers) and ir open | slice-signoff-2 | open |
| Scan shift through every chain | every chain | 20 chains with 69,106 scan flops shift on the top's and the slice's final netlists | scan-sim, top-route-3 | met |
| Four-state reset | no unknown control output | none unknown after reset | reset-sim | met |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | slice: see above; top: SIGNOFF FAIL on its first routing pass, 18 checks pass (equivalence, gatesim, bench, coverage, mutants among them), 9 fail and 2 are open, each in signoff/pending; lock, design, bench, mutants and coverage pass in CI, with the early sign-off of the placed slice and the synthesized top | CI, slice-signoff-2, top-route-3 | open |

The top's surviving mutant holds the first stage of the east port's reset synchronizer out of reset. It only releases the
east-port flops one cycle earlier, while the merger logic that feeds them is still in reset, so no port differs for any core
reset of the specified minimum length. Only a reset of about one cycle, which the specification does not define, would show
it. The slice's two survivors are bit 13 of the read-modify-write unit's column group stuck at 0 and bit 19 of the gridded
visibility counter stuck at 0. The second needs more than 2^19 gridded visibilities in one slice, far longer than any run; why
no run reaches the first has not been analysed. None has a better test yet.

The throughput goal is missed on realistic tracks. Tile crossings leave short buckets, and the two patch buffers with a
tile-ordered merge then hold the gridder (the condition that the specification's Throughput section describes). The bench
measures 32.46 cycles per visibility and the reference model 33.15 over 40 epochs.

Known weaknesses of the project's own checks: the bench takes 36.8 to 39 s of simulation, close to its 40 s, and more on a
busy machine; the four-state reset simulation also passes with a reset much shorter than the specified minimum, so it shows that nothing
stays unknown, not that the minimum lengths are right; the scan simulation has no delays, so shift-path hold is left to
timing.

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
