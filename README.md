# GRD front end

The GRD front end is the visibility tiling and gridding stage of a radio spectral imaging accelerator. Records arrive on the
west port, eight slices (one per fine channel) sort them into 24 x 24 uv tiles and grid each with a separable 8 x 8 kernel
into 32 x 32 patches of complex accumulators, and the top level merges the patches onto the east port in tile order. It is
built on ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts, as one hardened slice (`grd_slice`) placed eight times and
a top level (`grd_top`).

<img src="doc/images/grd_slice_routed.png" width="300" alt="grd_slice after detailed routing">

*The slice after detailed routing (run slice-route-2 in runs/), cells coloured by unit: twelve SRAMs in three rows of facing
pairs with logic columns along both sides, and the logic band along the south pin edge.*

**Status: not signed off.** The RTL, testbench, protocol models and both levels through placement and clock tree are in
place. The slice is routed with no router violation and has a GDS (slice-route-2); it meets setup, misses hold at the fast
corner by up to 33.6 ps until a hold ECO is written, and passes the sign-off command's layout checks (placement, grid, macros,
routing, DRC, LVS), but has not had a whole `signoff run`. The top's global route overflows
over the slices, so the top has no detailed route or GDS yet. The figures below come from the runs named (runs/runs.rst gives
the commit of each), all on the RTL of commit f7ec492.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Clock `core_clk`, slice, setup | 941 ps at SS | +95.1 ps after detailed routing, extracted parasitics, functional mode (own check) | slice-route-2 | met |
| Hold, slice | no violation at FF or SS | -33.6 ps at FF (SRAM write data, shift paths), TNS -4.95 ns | slice-route-2 | open (hold ECO) |
| Clock `core_clk`, top | 941 ps | setup -99.8 ps on 11 scan paths into the slices, hold +7.0 ps after the clock tree | top-cts-3 | open |
| Throughput, cycles per visibility per slice | at most 32 | 32.46 in the bench's workload run; 33.15 over 40 epochs of the same tracks in the reference model | bench workload, model | missed, listed in signoff/pending |
| East port cycles per patch | at most 256 | 256 (`FIGURE patch_cycles`) | bench small_buckets | met |
| Record to bucket write | at most 13 cycles | 13 by RTL assertions per unit (6 top, 7 slice) | bench | met in simulation |
| Slice patch read to east edge | at most 8 cycles | 7 for the west column, by RTL assertion | bench | met in simulation |
| Bench | every run passes, under 40 s | 15 of 15 items, 33.7 s of simulation | sign-off bench | met |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20; one survivor (below) | sign-off mutants | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, one exclusion with its reason | sign-off coverage | met (not yet in CI) |
| Slice size | about 26,000 cells | 58,777 at 8 phases; 4 phases chosen, 46,500 placed, 55,875 after the tree and repair | slice-synth-1, slice-grt-2 | over plan, see specification |
| Slice utilization at floorplan | 53% | 52.9% | slice-place-7 | met |
| Block shape | 4:3, long side west to east | 515.8 x 386.3 um, ratio 1.335 | top-place-2 | met |
| Channels | at most 12 um | spine 11.8 um, channels 12.0 um, SRAM channels 10 and 12 um | top-place-2 | met |
| Skew across the hierarchy | at most 100 ps | not measured; flops inside the slice spread over about 90 ps at SS | slice-cts-1 | open |
| SLVT share | at most 28% of cells | 1.2% of the routed slice | slice-route-2 | met at the slice |
| Static IR drop | 2.5% (0.5% slice, 2.0% top) | not run (needs a routed level) | none | open |
| Padding, reserved tracks | zero, zero | 0 of 1,415 padded cells, 0 shapes on reserved M6 tracks, routed slice | slice-route-2 | met at the slice |
| Trunks on trunk layers | at least 90% | 89.6% of the routed slice's trunk length on M5 and M6 | slice-route-2 | missed by 0.4 points |
| Detailed routing | no violation | 0 after 22 passes, 312,918 um of wire | slice-route-2 | met at the slice |
| Layout sign-off of the slice | placement, grid, macros, routing, DRC, LVS pass | all six pass on the routed slice and its GDS (antenna not applicable on ASAP7) | slice-route-2 | met; function, timing, power and IR not run |
| Scan shift through every chain | every chain | 2 slice chains of 4,014 flops and 20 top chains shift, on the placed netlists | scan-sim | met at placement |
| Four-state reset | no unknown control output | none unknown after reset | reset-sim | met |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lock, design, bench, mutants pass in CI; early sign-off of the placed slice and the synthesized top in CI; crossings of the top pass | CI | open |

The surviving mutant holds the first stage of the east port's reset synchronizer out of reset. It only releases the east-port
flops one cycle earlier, while the merger logic that feeds them is still in reset, so no port differs for any core reset of
the specified minimum length. Only a reset of about one cycle, which the specification does not define, would show it.

The throughput goal is missed on realistic tracks. Tile crossings leave short buckets, and the two patch buffers with a
tile-ordered merge then hold the gridder (the condition that the specification's Throughput section describes). The bench
measures 32.46 cycles per visibility and the reference model 33.15 over 40 epochs.

Known weaknesses of the project's own checks: the bench time has about 6 s of headroom under 40 s and less on a busy machine;
the four-state reset simulation also passes with a reset much shorter than the specified minimum, so it shows that nothing
stays unknown, not that the minimum lengths are right; the scan simulation has no delays, so shift-path hold is left to
timing.

## Test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the sign-off command's lock, design, bench and
mutant checks, takes the slice through global placement, runs the early sign-off on the placed slice and the synthesized top,
and holds the placed slice to its floorplan and scan targets (`scripts/check_floorplan.tcl`). A placement check reads the placed
slice with the committed constraints and fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
or an unconnected supply. CI also runs the four-state reset simulation. Known misses stand in `signoff/pending` with their
figures.

`make model` runs the two Murphi models (rumur, outside CI). `make bench` runs the testbench through the sign-off command.
`make signoff` builds both levels to GDS and runs the sign-off command at each level, then the project's own checks: scan shift
through every chain (`make scan-sim`), the four-state reset simulation (`make reset-sim`), the rule report of each routed level
(`make rule-report`: utilization, SLVT share, padding, reserved tracks, trunk layers) and flat timing across the hierarchy with
skew per domain (`make flat-timing`). Each of these is shown failing on a bad input that it makes itself. It takes hours and
has not yet been run to its end. The flow stages can also be run one at a time (`make slice-route`, `make top-cts`, ...); the
top can start from the slice's clock-tree views with `SLICE_ABSTRACT_DB=build/flow/grd_slice/results/asap7/grd_slice/base/4_cts.odb`.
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
