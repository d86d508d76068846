# GRD front end

The GRD front end is the visibility tiling and gridding stage of a radio spectral imaging accelerator. Records arrive on the
west port, eight slices (one per fine channel) sort them into 24 x 24 uv tiles and grid each with a separable 8 x 8 kernel
into 32 x 32 patches of complex accumulators, and the top level merges the patches onto the east port in tile order. It is
built on ASAP7 at 1.0625 GHz (941 ps) with OpenROAD-flow-scripts, as one hardened slice (`grd_slice`) placed eight times and
a top level (`grd_top`).

<img src="doc/images/grd_slice_placed.png" width="300" alt="grd_slice at global placement">

*The slice at global placement (run slice-place-6 in runs/), coloured by unit: twelve SRAMs in three rows of facing pairs, the
logic band along the south pin edge.*

**Status: not signed off.** The RTL, testbench, protocol models and both levels through global placement are in place, and
both levels meet setup at placement with ideal clocks. The slice outline does not yet give a 4:3 block, and nothing has been
routed, so most sign-off checks have not run. The figures below come from the runs named, on the commits that runs/runs.rst gives for each.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Clock `core_clk`, slice | 941 ps | WNS +26.9 ps, TNS 0 at placement, ideal clocks (SS, 5% OCV, 28 ps uncertainty, scan flops) | slice-place-6 | met at placement |
| Clock `core_clk`, top | 941 ps | WNS 0, worst +13.5 ps at placement, ideal clocks | top-place-1 | met at placement |
| Throughput, cycles per visibility per slice | at most 32 | 32.00 in the bench's window; 33.15 over 40 epochs of the same tracks in the reference model | bench workload, model | at risk |
| East port cycles per patch | at most 256 | 256 (`FIGURE patch_cycles`) | bench small_buckets | met |
| Record to bucket write | at most 13 cycles | 13 by RTL assertions per unit (6 top, 7 slice) | bench | met in simulation |
| Slice patch read to east edge | at most 8 cycles | 7 for the west column, by RTL assertion | bench | met in simulation |
| Bench | every run passes | 15 of 15 items | sign-off bench | met |
| Mutants | 85% and 70% caught | both bars passed, 7 survivors listed below | sign-off mutants | met, survivors open |
| Slice size | about 26,000 cells | 58,777 at 8 phases; 4 phases chosen | slice-synth-1 | over plan, see specification |
| Slice utilization at floorplan | 53% | 52.6% | slice-place-6 | met |
| Block shape | 4:3, long side west to east | 439.8 x 454.8 um, ratio 0.97 | top-place-1 | open |
| Channels | at most 12 um | spine 11.8 um, channels 12.0 um, SRAM channels 10 and 12 um | top-place-1 | met |
| Skew across the hierarchy | at most 100 ps | no clock tree yet | none | open |
| SLVT share | at most 28% of cells | 0% at placement (synthesis maps without SLVT) | slice-place-6 | not final |
| Static IR drop | 2.5% (0.5% slice, 2.0% top) | no power analysis yet | none | open |
| Trunks on trunk layers, padding, reserved tracks | 90%, zero, zero | not routed | none | open |
| Hold at FF, every mode | no violation | -12.8 ps slice, -6.0 ps top, ideal clocks, not yet repaired | placement runs | open |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | lock, design, bench, mutants pass; early sign-off of the placed slice in CI | CI | open |

Mutants that survived the bench (to be answered with better tests): a stuck reset on the east port's own reset synchronizer, a
write pointer increment of the slice input FIFO, a bucket tail bit, a kernel readback word select, the chunk count of an epoch,
a link-table write enable and the sorted-insert shift of the bucket directory.

The bench's `vis_cycles` of 32.00 comes from a short window. Run over 40 epochs of the same baseline-major tracks, the
reference model gives 33.15, and 4-epoch windows range from 30 to 38 with the seed: tile crossings leave short buckets, and
the two patch buffers with a tile-ordered merge then hold the gridder (the condition that the specification's Throughput
section describes). So the design is likely to miss the 32-cycle goal by 1 to 4% on realistic tracks; the bench does not show
it yet. The bench runs take 43 to 55 s in all, over the 40 s aim. The hold run builds the case of one free chunk and two new
tiles by construction, but nothing at the pins shows that the state was reached.

The top's early sign-off is not in CI yet: it needs the slice's timing view at the typical corner, which the abstract step does
not write. It has not been run.

## Test

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the sign-off command's lock, design, bench and
mutant checks, takes the slice through global placement, runs the early sign-off on the placed slice and the synthesized top,
and holds the placed slice to its floorplan and scan targets (`scripts/check_floorplan.tcl`). A placement check reads the placed
slice with the committed constraints and fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro
or an unconnected supply. Known misses stand in `signoff/pending` and `tb/pending` with their figures.

`make model` runs the two Murphi models (rumur, outside CI). `make bench` runs the testbench through the sign-off command.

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
| tests/cases/ | inputs that the project generates, with their generator named in each file |
| constraints/ | SDC per level, both modes |
| flow/ | flow settings per level and the hook scripts (rules, floorplan, power grid, scan) |
| designs/, signoff/ | sign-off configuration per level, locked limits, pending items |
| scripts/ | own checks (floorplan and placement) |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | the table of runs and a record of each run that decided something |
