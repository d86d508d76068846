Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it and had only the
requirements and the plan. A second review of the plan followed (rows S1 to S3), and a review of the top's wire plan by a reviewer who had no part in it (rows W1 to W7). Rows P1 to P12 were found by the project's own runs and checks. Each row gives the failing case, the fix that
the specification now carries, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

===  ========  ===========================================================  ====================================================  ==========================================
Row  Severity  Failing case                                                 Fix                                                   Covered by
===  ========  ===========================================================  ====================================================  ==========================================
R1   critical  A marker or an off-grid visibility takes a credit and        One credit per accepted record at retirement: the     Bench ``markers`` (17 markers and 17
               writes no entry, so its credit never returns and after 16    slice for a write or a drop, the distributor for a    off-grid visibilities in a row, all 16
               such records the west port stops. Answering a marker from    marker once every slice took it. Owed credits are     credits back at idle); distributor
               each slice would return 8 credits for one. Two retirements   counted and paid out one pulse a cycle.               assertion that no more than 16 credits
               in one cycle would lose a pulse.                                                                                   are out; protocol model (a).
R2   critical  A slice that runs short of chunks holds its input, but       At most 4 beats in flight per slice by an internal    Bench ``hold``; slice input FIFO
               beats already on the spine arrive after the hold and are     credit, and a 4-beat input FIFO at the slice. The     assertion; protocol model (a) with the
               lost.                                                        sorter admits while free chunks outnumber the         hold.
                                                                            visibilities admitted and not yet retired.
R3   major     A late overflow report for epoch E, after the marker for E   The report carries the slice's epoch; the             Protocol model (a) (marker with overflow,
               has left, makes the distributor end E + 1 as well; slices    distributor acts only on a report for its current     two slices overflowing together); bench
               that overflow together end several epochs.                   epoch and drops older ones.                           ``overflow``.
R4   major     A core reset alone clears the kernel tables and channel      Tables and scales have no reset; credits are granted  Bench ``reset_core`` (traffic resumes and
               scales, and the block then grants credits by itself and      only while CONTROL.run is set, and CONTROL resets     sums match with the kept kernel; kernel
               grids with a zero kernel.                                    to zero.                                              read back after the reset).
R5   major     A kernel row takes four register writes about 34 core        Rows are written through a staging row and            Bench ``kernel`` (patches of one
               cycles apart; a visibility that loads the row in between     committed in one cycle; a visibility copies its       visibility each, old or new row whole).
               uses a mix of old and new coefficients.                      rows when it starts.
R6   major     With ``reg_rst_n`` asserted alone, a presented write still   ``reg_req`` is registered on ``reg_clk`` under the    Bench ``reset_reg`` and ``reset_min``.
               reaches the core and ``reg_ack`` rises.                      register reset before it crosses; ``reg_ack`` comes
                                                                            from a flop under it.
R7   serious   A zero pass after each flush costs 256 cycles per buffer,    Written bits per cell replace the zero pass. The      Gridder pipeline model (b); reference
               so a slice with buckets of 200 and 8 visibilities runs at    short-bucket limit of two buffers and a tile-ordered  model throughput figures; bench
               33.2 cycles per visibility; several short buckets per        merge is inherent and stated as a condition in the    ``workload`` (``vis_cycles``) and
               epoch hold both buffers through merge rounds (43 cycles).    specification.                                        ``small_buckets`` (``patch_cycles``).
R8   major     A 24 um spine breaks the 12 um channel rule, a 12 um spine   12 um spine; the buses also run over the slice rows   Floorplan check in CI (channel widths,
               cannot carry the record and patch buses, and 440 x 328 um    on the top's M6 tracks; slices 99 x 155 um; block     ratio, pin sides); top global route
               is not 4:3.                                                  440 x 330 um.                                         without overflow (open, row P4).
R9   major     The slice was sized before the scan swap, which adds 25%     Utilization is counted after the scan swap; the       Utilization at the floorplan of the
               per flop, so placement starts near 58%.                      slice grows in height.                                placed slice (runs/ record).
R10  major     At about 3 W/mm2 a 1.7% top share of the IR drop cannot be   0.5% slice and 2.0% top; bumps at most about 40 um    Sign-off ``ir`` at both levels with the
               met.                                                         apart per rail, stated in the integration notes.      bump sources (open until routing).
R11  major     Stock M6 and M7 straps are wider than the gap between two    Power on M6 (slice) and M7 (top) from minimum-width   Reserved-track report from each routed
               reserved tracks and land on them.                            wires on free tracks; trunks at most double width.    database (0 shapes in the slice at global
                                                                                                                                  route; routed databases open).
S1   major     A visibility for a 17th tile leaves the distributor, a       The distributor holds a marker until every earlier    Protocol model (a); bench ``overflow``
               marker follows; the slice's overflow moves the visibility    visibility has retired and any overflow report is     (a visibility that overflows followed by
               into the epoch after the marker, where it is summed with     handled, then tags it. A report leaves the slice no   a marker at once).
               records sent after the marker.                               later than its visibility's retire.
S2   major     Nothing limits the closed epochs waiting for the east port.  At most three closed epochs per slice; the            Protocol model (a); bench ``hold`` (a long
               Empty epochs use no chunk, so a stream of markers during a   distributor sends visibilities only while at most     run of markers while a slice grids a
               long bucket closes about 1,000 epochs, and any epoch number  two wait and markers only while at most one waits,    large bucket).
               or queue wraps.                                              so an overflow always finds room.
S3   major     With one free chunk and an empty slice, the hold rule        Admit a visibility only while free chunks outnumber   Protocol model (a); bench ``hold`` (one
               "fewer free chunks than records inside" admits two           the visibilities admitted and not yet written or      free chunk, two new tiles).
               visibilities for two new tiles, and the second finds no      dropped.
               chunk.
P1   major     The platform's config.mk assigns MAKE_TRACKS with a plain    MAKE_TRACKS is passed on make's command line for      Floorplan check in CI (reserved_tracks
               "=", so the rule script's track files were never used and    each level.                                           reads the M6 track grid; it failed on the
               the reserved M6 tracks were routable in the slice.                                                                 old database with 573 tracks); rule
                                                                                                                                  report.
P2   major     The slice's timing views were written with ideal clocks, so  The views are written with propagated clocks once     Run top-cts-2 (no such misses); flat
               the output arcs missed the slice's own clock insertion       the slice has a tree.                                 timing across the hierarchy.
               (about 350 ps at SS), while the top's tree was balanced to
               it. The top then showed hold misses of 200 ps that do not
               exist and spent its buffer budget on them.
P3   major     The stock tree builder clocks the slice's clock gates 150    The slice's own trunk from its pin, taps of at most   Runs slice-cts-1 and slice-route-2; skew
               to 200 ps before the flops and balances gated branches       eight loads, and branches balanced by mean arrival    across the hierarchy by the flat timing
               coarsely. The flops' arrival spreads over about 90 ps, and   after the tree: skew 165 to 39 ps at SS               script (open). Run slice-cts-5.
               shift paths then need about 6,600 hold buffers.              (slice-cts-5). Open until routed.
P4   major     Global routing of the top overflows over the slices near     The slice LEF blocks M6 by one minimum-width          Run probe-grt; top global and detailed
               their pin edges, with no capacity left there in either       rectangle per slice track. The top flow reads it      route (top-route-2).
               direction. The global router blocks M6, and most of M7,      without them, cuts M6 capacity over each slice, and
               over a macro that has any M6 obstruction.                    adds them back before detailed routing.
P5   major     On the routed slice a buffer ECO makes the detailed router   The hold ECO swaps cells on failing paths for their   Run slice-eco-1; sign-off slack and LVS
               route every net again (two hours), and the ECO's own         slower Vt twins, which keep footprint and pins, and   on the ECO database.
               extraction reorders the wires and drops the router's         reads the final report's SPEF.
               patches, which sign-off LVS then misses in the GDS.
P6   major     The stock tree gives the gated schedule clock only two       Long leaves split (81.7 ps left on 19 pins,           Sign-off clocks check on the slice: 34.5 ps
               levels; one BUFx8 leaf drives 18 flops over 129 um, with     slice-signoff-3), then the slice's own trunk with     at TT, passes (slice-signoff-7); run
               153 ps of clock slew at TT against 60.                       branches balanced (slice-cts-5: 45 ps at TT), then    slice-cts-5.
                                                                            registers moved to a nearer sibling leaf (106.84 ps
                                                                            on one leaf before, in slice-signoff-5).
P7   minor     Scan chains are stitched after the flow buffers the ports,   A buffer at each scan port after stitching            Sign-off electrical check: port buffers
               so the last flop of a chain drives scan_out directly, and    (scan_port_buffers.tcl), inputs as well since         pass at the slice (slice-signoff-7).
               a scan_in port meets its first flop directly.                slice-signoff-5, where scan_in[1] had none.
P8   major     The RTL's assertions are armed by the synchronized reset.    Each module's checks are armed by a simulation-only   Sign-off gatesim (22 of 22 runs pass from
               From a random or all-ones start that reset shows as          flag that is set on the first cycle of reset; it      random and all-ones starts).
               released before the first clock edge, so every gate-level    has no load in synthesis.
               run stopped at time 0 on ``credits_bounded``.
P9   major     The testbench judged the ports from time 0, so from a        Each monitor starts once its domain's first reset     Sign-off gatesim and bench.
               random start ``reg_ack`` showed as rising with no request.   has lasted the specified minimum. The bench's own
               Its first register reset was also 4 ``reg_clk`` cycles,      first register reset now lasts 9 cycles.
               under the minimum of 8.
P10  major     Scan chains stitched by location alone link flops on         The stitching keeps the flops of one clock net        Runs top-cts-5 and top-cts-6 (12,118 and
               different clock branches, whose skew then needs hold         together and takes the nets in order of distance      6,019 hold buffers); the slice on its
               buffers on the shift path: 12,118 at the top, which could    from the chain's pins.                                next placement.
               not be legalized at the west end of the spine.
P11  major     The spine's buses stay in the spine. The global router       The wire plan (specification): narrower buses in the  Runs top-route-3, probe-bus-place,
               keeps about 600 bus wires in 12 um and does not reach the    RTL, patch pins spread, and band registers in the     top-wireplan-1 and top-wireplan-2 (open:
               reserved tracks more than about 20 um over the slices.       channels so that long buses run over the slices.      the router leaves whole rows of cells
                                                                            Open: the router's model of the reserved M6 tracks    over the slices without capacity).
                                                                            leaves rows of cells over the slices empty.
P12  major     The modules' assertions are armed by the first low on their  The top's modules arm after 8 consecutive low cycles  Sign-off gatesim of the slice: 22 of 22
               reset input, but the reset pipeline flops between the        (4 on reg_clk), longer than the six that a random     pass on slice-eco-2's netlists with the
               synchronizer and the modules have no reset, so from a        start can show. The slice's modules arm the same way  top's arming, and on slice-eco-4's with
               random start a low there arms the checks on a random state.  since commit 1063136.                                 the slice's own (slice-signoff-5).
               With the bench powering up with the register reset alone,
               two gate-level runs of reset_core stop at 5 ns.
W1   major     Bands 3 to 5 put buses whose spans overlap on the same       Every bus whose span overlaps another's in a band     Wire plan script (stops when a register
               rows: 66 answer wires at x = 323 um on 34 rows, 72 return    takes rows of its own; the middle and west return     lands more than one row pair from its
               wires at x = 193 on 49, 53 status and grant wires at x =     stages follow the rows of the flops that feed them.   row); top global route of the wire plan.
               453 on 26, and the return stages' bit orders did not
               match, so wires changed height by up to 19 um.
W2   major     Register and status pins sit in the last 15.4 um of each     None in the plan; the router is expected to take      Top global route: congestion report at
               slice's edge, next to the channel east of it, so their       the slice side, where M7 is nearly free.              x = 119, 249, 379 and 509 um.
               drops (46 requests, up to 66 answers, 18 status, 3
               grants) are as short through the spine as over the
               slice, and the spine at x = 119 um could take 390 to 420
               wires against about 370.
W3   minor     The spine's capacity was overstated at 486 tracks: M2 has    Capacities restated: about 410 tracks, about 370 on   Specification, Wire plan.
               seven tracks a cell row and one is under the rail, and       the router's grid.
               the top's M6 straps take 12 of every 40 M6 tracks.
W4   minor     Column 0's returns go east to the middle stage and back      Kept: 12 wires on 48 rows of band 4. Changing it      Top global route of the wire plan.
               west, 12 wires across the western half twice.                needs another RTL change for 12 wires.
W5   minor     The east margin fits one scan flop a row and holds the       Column 3's stages sit in the channel west of it.      Wire plan script.
               east port registers beside their pins (y 140.9 to 245.4
               um); 129 band flops there would crowd them.
W6   minor     Band wires over about 260 um pass a scan flop's load         Open. Timing repair places buffers; those that land   Wire plan count after repair (buffers on
               limit; repair buffers cannot stand over a slice and land     in the spine are counted.                             band nets in the spine).
               in the spine when the spine is nearer than a channel.
W7   minor     The top's RTL was changed after the freeze in place, not     The freeze of the top's RTL moves to the wire plan's  Bench, coverage and mutants on the new
               as a patch in eco/.                                          commit, with its reason, as the specification's RTL   RTL; sign-off equivalence.
                                                                            freeze section says.
===  ========  ===========================================================  ====================================================  ==========================================

Smaller corrections made with the first review: the stage budget is about 740 ps with scan flops, not 780 ps, and the port
budgets were restated after uncertainty.
