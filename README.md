# ICB, the invalidation coalescing buffer

The ICB takes broadcast TLB and instruction-cache invalidations from the coherent mesh on four ingress channels, drops
those that an operation already waiting in a 28-entry window covers, and sends the rest to the sixteen core clusters on
four egress channels. Syncs close an epoch, leave after every older operation, and are answered once all sixteen
clusters have acknowledged them. The block is one hardened level, `icb`, in ASAP7 at 850 MHz, with 20 register files
and an APB port on its own 100 MHz clock. The specification is in doc/.

<img src="runs/r22-routed.png" width="200" alt="routed ICB, run r22: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre">

The block is signed off, with one target of the requirements not met. Run r22, one `make signoff` from a clean
checkout of 1865e89 on 8 threads, gave SIGNOFF PASS at `icb`: every sign-off check passed, and `--record` and
`--release` on the same build passed too (runs/r22-clean-signoff.rst). Every own script passes but `trunk_layers`:
2,365 trunk segments lie below M6, a listed miss after three attempts (signoff/pending). RTL freeze is declared. Release 1.0 (tag v1.0) rests on r22, and
its hand-off package was built by `make handoff RUN=r22` on r22's build (runs/release-1.0.rst).

## Targets and results

Figures come from run r22 in runs/ (runs/r22-clean-signoff.rst): `make signoff` from a clean checkout of 1865e89 on 8
threads. The RTL is that of fce6ca3, frozen. The commits after 1865e89 up to the tag v1.0 change only the records, the
documents, the recorded figures of runs/signoff.csv and the text of the pending row. Since v1.0 the benches (ba50cb9)
and the global-route stage (18149c2 and 085d21c: tree cells moved until every trunk pin has a landing pad) have
changed, and no clean `make signoff` has been run with them yet, so the table below is still r22's.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 accepted a cycle | 1.0 | sign-off bench, test=workload |
| sync latency behind an empty window | at most 12 cycles | 11 | sign-off bench, test=latency |
| core clock, setup at SS with 5% OCV | 1.176 ns | met, +21.6 ps | r22, sign-off slack |
| hold at SS, TT and FF | 8 ps uncertainty | met, +1.8 ps at worst (FF), +17.9 ps at SS | r22, sign-off slack |
| port registers | within 5% of the period of the mean | met, 23.7 ps from the mean at SS | r22, sign-off clocks |
| clock slew at TT | at most 60 ps | met, 41.3 ps at worst | r22, sign-off clocks |
| register clock spread | within 5% of the period of the mean, SS and FF | met, SS 88.6 ps and FF 57.4 ps of spread, no pin over | r22, clock_skew |
| slew, capacitance, fanout | Liberty's limits | met: slew at SS 285.5 ps at worst against 320 ps | r22, sign-off electrical |
| SLVT share | at most 28% of cells | 0.26% (LVT 1.08%) | r22, vt_mix |
| outline | 2:3, 52% starting utilization | die 120.96 x 181.44 um, 51.62% | r22, utilization |
| cells | about 47,000 (estimate) | 50,650 routed: 2,038 hold cells, 1,538 tie cells, 1,061 clock tree buffers and gates, 46,013 others | r22, cell_count |
| static IR drop | 2.5% a rail at SS | 0.74% on VDD, 0.71% on VSS, at 39.6 mW (estimate: typical-only macro views) | r22, sign-off ir |
| idle power | at most 15% of full load | SS 6.85%, TT 6.03%, FF 6.01% | r22, idle_power |
| trunk layers | no exceptions | **not met**: 2,365 segments of 466 trunk nets below M6 ([picture](runs/r22-trunk.png)) | r22, trunk_layers |
| padding | no exceptions | none | r22, padding |
| reserved tracks | no exceptions | none, in the routed design and in the abstract | r22, reserved_tracks |
| DRC | no class beyond a stock block's | none, in the deck's 50 sampled windows of 247 | r22, sign-off drc |

## RTL freeze

The RTL is frozen at fce6ca3 (runs/rtl-freeze.rst), with the outline that it gives: die 120.960 x 181.440 um
(21,947.0 um2), core 116.640 x 177.120 um (20,659.3 um2), for 51.62% starting utilization of 5,607.9 um2 of
synthesized cells and 5,056.1 um2 of register files. A later RTL change needs a reason from a report, a review
finding or a failing test.

## Closed and open

Closed: the specification, interface, integration notes, review table and model-checking record; the RTL of every
unit with all 20 register files, at a window depth of 28; the testbench (eleven runs) with its reference model,
passing on the RTL and on both netlists, with 100% of lines and branches, and a second bench that checks the clock
gates themselves; mutants: 30 of 30 caught (one more proved equivalent) and 20 of 20 in control logic, and 28 of 30 by
the design's own bench alone, the figure that binds at a release, where survivors 15 and 21 (clock gates held open)
remain (the CI run of cf5136d); the Murphi models under `make model`; constraints for `func` and `shift`; the whole flow from synthesis
to GDS under `make signoff`, with chain stitching (17 chains, stitched again in the order of the built tree), the
clock tree with leaf buffers placed inside their sinks' box, split leaves and leaf balancing, a leaf stage that splits
the leaves whose clock slew the global route reads too high, global and detailed routing with no violation, a
threshold-swap ECO on the routed database, and the hand-off views (GDS, an abstract with the reserved tracks open,
netlist, SPEF, timing models of both modes at SS, TT and FF, and the SDC of each mode and corner, read back against the
project's constraints). Sign-off: SIGNOFF PASS at `icb` from a clean checkout (r22), with `--record` and `--release`.
Own scripts passing: padding, reserved_tracks, utilization, clock_skew, xprop, vt_mix, scan_shift and idle_power.
Clock slew at TT, missed by r20 and r21 on one leaf net, is met since the leaf stage (41.3 ps in r22). Slew at SS is
repaired at global route with a 20% margin set from the routed-to-estimate ratio of r19, and has been met in r19 to
r22. Synthesis gives the same netlist in every run.

Open (listed with its figure and cause in signoff/pending):

- the trunk nets are routed partly below M6 (`trunk_layers`, 2,365 segments on 466 nets in r22), the target of release
  1.1; the route stage on main is still the stock one. Since 085d21c every trunk pin gets a landing pad in its window,
  72 nm from the straps (the kit's wide-metal spacing, which r23's landing rule missed and where most of r23's router
  violations lay); the global-route stage moves tree cells until every pin has one (103 on r22's tree) and
  `trunk_landing` fails it otherwise. The trunk stage, still on trial, routes each pin's stack to its pad with no
  router violation, but the trunk nets between their pads either take M4 and M5 where the router may use them
  (973 to 1,077 exceptions) or, held to M6 and M7, find no path in the window's centre column (`DRT-0255`), where one
  M7 track in four is reserved, and 8 of 1,525 stacks reach out of their window. Whole-design attempt 1, the stock
  route stage on a trial trunk stage's output, routed clean (no router violation, no antenna, supply clean, padding
  and reserved_tracks passing) and kept every trunk wire, with 1,084 `trunk_layers` exceptions against r22's 2,365;
  two M6 markers of that trunk pass are unproven (runs/r24-trunk-pads.rst). Two attempts remain before the item may
  stand as a listed miss.
- timing with the new trunk: on attempt 1, after the ECO, setup at SS is met (+20.6 ps) but hold at FF misses by
  13.3 ps on the ingress `input_valid` registers, whose clocks arrive 60 to 76 ps after the mean once the trunk is
  routed this way; routing took up to 27.6 ps of hold from endpoints under 25 ps at global route, so the flow's
  10 ps margin does not cover it (finding T-4, runs/r24-trunk-pads.rst).

Known weaknesses:

- with the landing pads, the global-route stage's hold repair put `HB4xp67` hold cells (135 to 142 ps at SS) at the
  outputs of arbiter copy registers, ahead of their functional loads, and that stage ended at -53.6 ps of setup at SS
  (47 endpoints) on r22's tree where r23's ended at +0.5 ps (runs/r24-trunk-pads.rst); no routed design has shown
  whether the ECO's threshold repair recovers it;

- hold at FF is met by 1.8 ps in r22, on a scan chain link between two egress flops on different branches of the
  tree (`egr_valid` to `egr_flit[41]`), against 8.1 ps in r21. The global route read that link at +10.7 ps, over the
  flow's hold margin of 10 ps, and routing took 8.8 ps of it; the margin was not set from a correlation of routed to
  global-route hold slack, as the slew margin was (runs/r22-clean-signoff.rst). The global-route stage and the ECO
  now write the FF hold slack of every endpoint near the margin, in their own sessions, for
  `scripts/hold_correlation.py`, but no whole route has been read with it yet;
- synthesis keeps 56 unloaded `BUFx2` cells on the window's prefix spans, which the RTL marks to be kept; they serve
  no function;
- the runs do not repeat exactly from a clean checkout: synthesis now does (r20 and r21 gave one netlist), and so do
  placement and the tree builder, but the tree stage's last detailed placement differed between r20 and r21 by 0.2 um
  of HPWL, and the runs part from there (runs/r20-leaf-slew.rst);
- the slew margin at global route holds up to a routed-to-estimate ratio of 1.25; r21 read up to 1.305 and r22 up to
  1.348, both on the `rsp3_data` port buffers' nets, so a pin repaired to the margin could still exceed 320 ps
  (runs/r22-clean-signoff.rst); r22's worst was 285.5 ps;
- the leaf stage's threshold of 55 ps at SS rests on one ratio of routed to global-route clock slew, read on r20;
- the correlations of routed to global-route figures come from a probe that reads the global-route database in a
  session of its own, where the stored route lacks a pin on some hundreds of nets (459 in r22), so the ratios on
  those nets are not sound;
- the tree and global-route stages read the constraints before they estimate parasitics, so their repairs judge the
  port paths against a reference register chosen without wire delay; the ECO reads them after the routed parasitics,
  as sign-off does (runs/r16-r17-eco-reference.rst).

The cell count is 7.8% over the planned 47,000, an estimate; the hold cells fell from 3,690 in r09 to 2,038 in r22.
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
`xprop`, `vt-mix`, `scan-shift` and `idle-power`. The global-route stage runs `trunk_landing` on its own output and
fails on any trunk pin without a free pad site in its landing window or without a pad (`make trunk-landing` runs it
alone), and the trunk stage runs `trunk_layers` on its own output and fails on any exception. It takes about two and a half hours on 8 threads, half of it in
detailed routing. `make handoff RUN=name` collects the views and the `trunk_layers`, `padding` and `reserved_tracks`
reports in build/handoff/, reads the hand-off SDC back into OpenSTA (`make sdc-readback`), and writes a list (FILES) of
the commit, the run, each file's size and checksum and each report's verdict.

Other targets: `make bench` (quick Verilator runs), `make model`, one target for each stage (`synth`, `floorplan`,
`pdn`, `scan`, `place`, `stitch`, `cts`, `leaves`, `grt`, `route`, `eco`, `final`, and `trunk`, the trunk stage on
trial, which routes the clock trunk alone from pads placed in each trunk pin's landing window and which the route
stage does not read yet; the ECO stage swaps cell thresholds on the routed database to repair
setup at SS, leaves alone the cells under the hold margin at FF, and touches no wire), `make check-NAME-bad` for each
own script and for the readback, `make layout-picture`, the run-record reports `make tree-report`, `make cell-count`
and `make trunk-picture` on `REPORT_DB` (the final database by default), and `make reports`, which prints the figures
of the integration notes from a finished build. A stage reruns when the content of its inputs changes. `build/` may be
a link to a folder outside the checkout.
