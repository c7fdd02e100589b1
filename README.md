# ICB, the invalidation coalescing buffer

The ICB takes broadcast TLB and instruction-cache invalidations from the coherent mesh on four ingress channels, drops
those that an operation already waiting in a 28-entry window covers, and sends the rest to the sixteen core clusters on
four egress channels. Syncs close an epoch, leave after every older operation, and are answered once all sixteen
clusters have acknowledged them. The block is one hardened level, `icb`, in ASAP7 at 850 MHz, with 20 register files
and an APB port on its own 100 MHz clock. The specification is in doc/.

<img src="runs/r21-routed.png" width="200" alt="routed ICB, run r21: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre">

The block is not signed off from a clean checkout. Run r21, one `make signoff` from a clean checkout of 34139e8, meets
every sign-off check but one: clock slew at TT on 2 of 7,436 clock pins (62.5 ps against 60 ps), both on one leaf net
of the tree. Its pending row was removed ahead of run r22 (a clean checkout with the leaf stage of 9ba5140), since
that stage left no clock pin over 52 ps at TT at global route on r20's tree; a clean run decides it. Run r19, a clean checkout of the commit before the slew
margin and the repeatable netlist, met every check, clock slew and slew at SS among them, and failed only because the
pending rows of r18's two misses were still in its checkout (runs/r19-clean-signoff.rst). Release 1.0 (tag v1.0)
rests on r15, but r16, a clean checkout of the tagged commit, missed setup by 3.3 ps. Every own script passes but
`trunk_layers`, whose trunk segments below M6 stand as a listed miss after three attempts. RTL freeze is declared, and
the hand-off package is built by `make handoff`, last on r21's clean checkout (runs/release-1.0.rst).

## Targets and results

Figures come from run r21 in runs/ (runs/r21-clean-signoff.rst): `make signoff` from a clean checkout of 34139e8 on 8
threads. The RTL is that of fce6ca3, frozen. The commits after 34139e8 change the records, the tree report and, in
9ba5140, the flow: a leaf stage before global route that splits the leaves whose clock slew the global route reads
too high. That stage has been judged at global route only (on r20's tree), not yet by a whole run.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 accepted a cycle | 1.0 | sign-off bench, test=workload |
| sync latency behind an empty window | at most 12 cycles | 11 | sign-off bench, test=latency |
| core clock, setup at SS with 5% OCV | 1.176 ns | met, +20.2 ps | r21, sign-off slack |
| hold at SS, TT and FF | 8 ps uncertainty | met, +7.4 ps at worst (SS), +8.1 ps at FF | r21, sign-off slack |
| port registers | within 5% of the period of the mean | met, 24.0 ps from the mean at SS | r21, sign-off clocks |
| clock slew at TT | at most 60 ps | **not met**: 2 pins over, worst 62.5 ps | r21, sign-off clocks |
| register clock spread | within 5% of the period of the mean, SS and FF | met, SS 89.4 ps and FF 57.6 ps of spread, no pin over | r21, clock_skew |
| slew, capacitance, fanout | Liberty's limits | met: slew at SS 299.2 ps at worst against 320 ps | r21, sign-off electrical |
| SLVT share | at most 28% of cells | 0.28% (LVT 1.19%) | r21, vt_mix |
| outline | 2:3, 52% starting utilization | die 120.96 x 181.44 um, 51.62% | r21, utilization |
| cells | about 47,000 (estimate) | 50,765 routed: 2,090 hold cells, 1,538 tie cells, 1,059 clock tree buffers and gates, 46,078 others | r21, cell_count |
| static IR drop | 2.5% a rail at SS | 0.75% on VDD, 0.72% on VSS, at 39.7 mW (estimate: typical-only macro views) | r21, sign-off ir |
| idle power | at most 15% of full load | SS 6.84%, TT 6.02%, FF 6.00% | r21, idle_power |
| trunk layers | no exceptions | 3,220 segments of 466 trunk nets below M6 ([picture](runs/r21-trunk.png)) | r21, trunk_layers |
| padding | no exceptions | none | r21, padding |
| reserved tracks | no exceptions | none, in the routed design and in the abstract | r21, reserved_tracks |
| DRC | no class beyond a stock block's | none, in the deck's 50 sampled windows of 247 | r21, sign-off drc |

## RTL freeze

The RTL is frozen at fce6ca3 (runs/rtl-freeze.rst), with the outline that it gives: die 120.960 x 181.440 um
(21,947.0 um2), core 116.640 x 177.120 um (20,659.3 um2), for 51.62% starting utilization of 5,607.9 um2 of
synthesized cells and 5,056.1 um2 of register files. A later RTL change needs a reason from a report, a review
finding or a failing test.

## Closed and open

Closed: the specification, interface, integration notes, review table and model-checking record; the RTL of every
unit with all 20 register files, at a window depth of 28; the testbench (eleven runs) with its reference model,
passing on the RTL and on both netlists, with 100% of lines and branches and 28 of 30 mutants caught (one more proved
equivalent); the Murphi models under `make model`; constraints for `func` and `shift`; the whole flow from synthesis
to GDS under `make signoff`, with chain stitching (17 chains, stitched again in the order of the built tree), the
clock tree with leaf buffers placed inside their sinks' box, split leaves and leaf balancing, global and detailed
routing with no violation, a threshold-swap ECO on the routed database, and the hand-off views (GDS, an abstract with
the reserved tracks open, netlist, SPEF, timing models of both modes at SS, TT and FF, and the SDC of each mode and
corner, read back against the project's constraints). In r21 sign-off passes every check but clock slew at TT. Own
scripts passing: padding, reserved_tracks, utilization, clock_skew, xprop, vt_mix, scan_shift and idle_power. Slew at
SS, which r18 missed, is repaired at global route with a 20% margin set from the routed-to-estimate ratio of r19, and
has been met in r19, r20 and r21. Synthesis gives the same netlist in every run.

Open (trunk_layers listed with its figure and cause in signoff/pending):

- sign-off at a clean checkout: r21 misses clock slew at TT (2 pins, 62.5 ps), so issues 9 and 10 stay open until
  one clean `make signoff` gives SIGNOFF PASS;
- clock slew at TT: both pins lie on one leaf net of 20 registers over 27 um, 66 um of routed wire, mostly on M3. The
  tree stage judges the clock on its placement estimate, which read these pins at 27 ps in r20, where the global route read
  the worst of them at 56.5 ps. The leaf stage of 9ba5140 splits a leaf whose worst clock pin the global
  route reads over 55 ps at SS; on r20's tree it split two leaves and left no clock pin over 52 ps at TT at global
  route, but it has not been routed;
- the trunk nets are routed partly below M6 (`trunk_layers`, 3,220 segments on 466 nets in r21). The detailed router
  has no layer range for a net, and neither routing the trunk alone first nor blocking M2 to M5 outside the pin windows
  reached a clean result (run r10); 39 trunk pins lie under M6 supply strap pairs, with no free M6 track within the
  0.2 um landing window, which needs a placement or grid change.

Known weaknesses:

- synthesis keeps 56 unloaded `BUFx2` cells on the window's prefix spans, which the RTL marks to be kept; they serve
  no function;
- the runs do not repeat exactly from a clean checkout: synthesis now does (r20 and r21 gave one netlist), and so do
  placement and the tree builder, but the tree stage's last detailed placement differed between r20 and r21 by 0.2 um
  of HPWL, and the runs part from there (runs/r20-leaf-slew.rst);
- the slew margin at global route holds up to a routed-to-estimate ratio of 1.25; r21 read up to 1.305 on pins just
  over 200 ps at global route, so a pin repaired to the margin could still exceed 320 ps (runs/r21-clean-signoff.rst);
- the tree and global-route stages read the constraints before they estimate parasitics, so their repairs judge the
  port paths against a reference register chosen without wire delay; the ECO reads them after the routed parasitics,
  as sign-off does (runs/r16-r17-eco-reference.rst).

The cell count is 8.0% over the planned 47,000, an estimate; the hold cells fell from 3,690 in r09 to 2,090 in r21.
The locked `cells` of 94,000 is a ceiling against gross error, not the estimate.

## Tools

The project needs `signoff` (the sign-off command; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and `jq`. The Murphi models need the Debian package rumur.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/icb.toml --only lock,design,bench,coverage,mutants`, the flow through placement (`make
place`, which stops on an unconstrained endpoint, an SDC object that matches nothing, a misplaced macro or an
unconnected supply), the floorplan check, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds every stage to GDS with the hand-off views (`make views`: GDS, LEF abstract, netlist, SPEF,
timing models of `func` and `shift` at SS, TT and FF, and the SDC of each mode and corner), runs the whole `signoff run
signoff/icb.toml`, and then the own scripts `trunk-layers`, `padding`, `reserved-tracks`, `utilization`, `clock-skew`,
`xprop`, `vt-mix`, `scan-shift` and `idle-power`. It takes about two and a half hours on 8 threads, half of it in
detailed routing. `make handoff RUN=name` collects the views and the `trunk_layers`, `padding` and `reserved_tracks`
reports in build/handoff/, reads the hand-off SDC back into OpenSTA (`make sdc-readback`), and writes a list (FILES) of
the commit, the run, each file's size and checksum and each report's verdict.

Other targets: `make bench` (quick Verilator runs), `make model`, one target for each stage (`synth`, `floorplan`,
`pdn`, `scan`, `place`, `stitch`, `cts`, `leaves`, `grt`, `route`, `eco`, `final`; the ECO stage swaps cell thresholds on the
routed database to repair setup at SS, leaves alone the cells under the hold margin at FF, and touches no wire), `make check-NAME-bad` for each own script and for the readback,
`make layout-picture`, the run-record reports `make tree-report`, `make cell-count` and `make trunk-picture` on
`REPORT_DB` (the final database by default), and `make reports`, which prints the figures of the integration notes
from a finished build. A stage reruns when the content of its inputs changes. `build/` may be a link to a folder
outside the checkout.
