# ICB, the invalidation coalescing buffer

The ICB takes broadcast TLB and instruction-cache invalidations from the coherent mesh on four ingress channels, drops
those that an operation already waiting in a 28-entry window covers, and sends the rest to the sixteen core clusters on
four egress channels. Syncs close an epoch, leave after every older operation, and are answered once all sixteen
clusters have acknowledged them. The block is one hardened level, `icb`, in ASAP7 at 850 MHz, with 20 register files
and an APB port on its own 100 MHz clock. The specification is in doc/.

<img src="runs/r32-routed.png" width="200" alt="routed ICB, run r32: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre">

Release 1.1 (tag v1.1 on commit 2125103, run r32) is signed off: one `make signoff` from a clean checkout of 0e505f7 on 8 threads gave
**SIGNOFF PASS** at `icb`, with `trunk_layers` passing (no exception on the 466 trunk nets, which lie on M6 and M7
apart from a via stack at each pin) and every own script passing, and `--record` and `--release` passed on its build
(runs/release-1.1.rst). It meets every target of the requirements. Release 1.0 (tag v1.0 on commit 9bd1471, run r22 of 1865e89) had left the trunk
rule unmet. RTL freeze is declared.

Release 1.2 is in progress and not signed off. It adds 43 islands of spare cells for metal-only changes (881 cells,
1.7% of the cells), and its one RTL change drops the keep attribute on the window's prefix spans, so that no cell of
the synthesized netlist is without a load (c95af86). Its trunk now meets the trunk rule: every trunk pad lies under
an M7 track that the trunk can use and gets an M7 access piece, so that the router can enter the pad from M7
(b22a29b to 7b5d806). A clean `make signoff THREADS=8` of 7b5d806 (run r42, runs/r41-trunk-access.rst) gave a trunk
pass with no router violation, `trunk_layers` with no exception on 427 trunk nets, and every own script passing,
but **SIGNOFF FAIL** at `icb` on two items that the trunk stage's merge causes: `routing`, 12 V6 markers at VIA67s
that the merge draws at access pieces, and `parasitics`, one trunk net (`clknet_balance_1318698`) extracted in two
parts. Both stand in signoff/pending. Before 7b5d806 the flow met sign-off and missed the trunk rule instead (r40 of
7b5b4a8: SIGNOFF PASS, 4 router violations of the trunk pass and 5 `trunk_layers` exceptions), and r40's is still
release 1.2's best routed database with a sign-off pass. No `--record` or `--release` ran on release 1.2.

## Targets and results

Figures come from run r32 (runs/r32-clean-signoff.rst): `make signoff` from a clean checkout of 0e505f7 on 8 threads.
The RTL is that of fce6ca3, frozen. Commits after 0e505f7 up to 2125103 change records and documents and add the
`drc-windows` script; the later ones are release 1.2's work (one RTL change, spares, new checks, the trunk's access
pieces), on which no sign-off run has passed with every own script (r40 missed the trunk rule, r42 fails sign-off),
so the table stays release 1.1's. Release 1.0's figures (r22) are in runs/r22-clean-signoff.rst.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 accepted a cycle | 1.0 | sign-off bench, test=workload |
| sync latency behind an empty window | at most 12 cycles | 11 | sign-off bench, test=latency |
| core clock, setup at SS with 5% OCV | 1.176 ns | met, +21.6 ps | r32, sign-off slack |
| hold at SS, TT and FF | 8 ps uncertainty | met, +0.70 ps at FF, +13.9 ps at TT, +27.8 ps at SS | r32, sign-off slack |
| port registers | within 5% of the period of the mean | met, 27.7 ps from the mean | r32, sign-off clocks |
| clock slew at TT | at most 60 ps | met, 49.0 ps at worst | r32, sign-off clocks |
| register clock spread | within 5% of the period of the mean, SS and FF | met, SS 85.8 ps and FF 62.0 ps of spread, no pin over | r32, clock_skew |
| slew, capacitance, fanout | Liberty's limits | met | r32, sign-off electrical |
| SLVT share | at most 28% of cells | 0.33% (LVT 1.13%) | r32, vt_mix |
| outline | 2:3, 52% starting utilization | die 120.96 x 181.44 um, 51.62% | r32, utilization |
| cells | about 47,000 (estimate) | 50,713 placed | r32, sign-off size |
| static IR drop | 2.5% a rail at SS | 0.72% (4.53 mV) at 39.7 mW (estimate: typical-only macro views) | r32, sign-off ir |
| idle power | at most 15% of full load | SS 6.85%, TT 6.01%, FF 6.00% | r32, idle_power |
| trunk layers | no exceptions | met: no exception on 466 trunk nets ([picture](runs/r32-trunk.png)) | r32, trunk_layers |
| padding | no exceptions | none | r32, padding |
| reserved tracks | no exceptions | none, in the routed design and in the abstract | r32, reserved_tracks |
| routing | no violation | none | r32, sign-off routing |
| DRC | no class beyond a stock block's | met: none in the deck's default windows and 13 seeds (193 of 247 windows); the 54 windows that no seed drew pass `drc_windows` | r32, sign-off drc, seeds, drc_windows |

## RTL freeze

The RTL is frozen at fce6ca3 (runs/rtl-freeze.rst), with the outline that it gives: die 120.960 x 181.440 um
(21,947.0 um2), core 116.640 x 177.120 um (20,659.3 um2), for 51.62% starting utilization of 5,607.9 um2 of
synthesized cells and 5,056.1 um2 of register files. A later RTL change needs a reason from a report, a review
finding or a failing test. Release 1.2 makes one such change, c95af86, for the requirement that every cell serves the
function (runs/rtl-freeze.rst); it moves the starting utilization to 51.85% within the same outline.

## Closed and open

Closed: the specification, interface, integration notes, review table and model-checking record; the RTL of every
unit with all 20 register files, at a window depth of 28; the testbench (eleven runs) with its reference model,
passing on the RTL and on both netlists, with 100% of lines and branches, and a second bench that checks the clock
gates themselves; mutants: 30 of 30 caught (one more proved equivalent) and 20 of 20 in control logic, and 28 of 30 by
the design's own bench alone, the figure that binds at a release, where survivors 15 and 21 (clock gates held open)
remain (r32 reads 93.3% by the own bench alone); the Murphi models under `make model`;
constraints for `func` and `shift`; the whole flow from synthesis to GDS under `make signoff`, with chain stitching
(17 chains, stitched again in the order of the built tree), the clock tree with leaf buffers placed inside their
sinks' box, split leaves and leaf balancing, a leaf stage that splits the leaves whose clock slew the global route
reads too high, the trunk stage, global and detailed routing with no violation, a threshold-swap ECO on the routed
database, and the hand-off views (GDS, an abstract with the reserved tracks open, netlist, SPEF, timing models of both
modes at SS, TT and FF, and the SDC of each mode and corner, read back against the project's constraints).

Sign-off: SIGNOFF PASS at `icb` from a clean checkout for release 1.0 (r22) and release 1.1 (r32), each with
`--record` and `--release`; for release 1.1 with every own script passing: trunk_layers, padding, reserved_tracks,
utilization, clock_skew, xprop, vt_mix, scan_shift and idle_power. Sign-off's waiver of unread inputs names each
unread bit (e0e44b7), and the structure check passes with it on release 1.1's final netlist, rebuilt byte for byte
in r38 (runs/r38-release-1.1-rebuild.rst). The trunk stage routes every trunk pin's via stack
to a pad in its landing window and the trunk nets between their pads on M6 and M7 alone, along the global-route
stage's tree, and stores them FIXED for the route stage; `trunk_layers` passes on its output and on r32's final
database, with the trunk stage's list of nets equal to the nets it checks (466). On release 1.2's tree each pad also
has an M7 access piece, and `trunk_routing` and `trunk_layers` pass on r42 (427 trunk nets). Clock slew at TT is met since the
leaf stage (49.0 ps in r32). Slew at SS is repaired at global route with a 20% margin and has been met in every clean
run since r19. r32 repeated r28 in every stage but the grid, and in every sign-off figure. The hand-off package of
release 1.1 is that of `make handoff RUN=r32` (runs/release-1.1.rst).

DRC over the whole die: sign-off's deck ran on its default windows and on 13 seeds on r32's build, all
passing, and drew 193 of the 247 windows by a mapping of each clipped window to the die's grid. The draw reaches
windows over the register files and at the die's corners rarely or never, so the 54 windows that it did not
draw were checked by `drc_windows`, the platform's deck on those grid cells, which passed (runs/release-1.1.rst).

Open:

- release 1.2: sign-off fails on r42 (a clean checkout of 7b5d806) on what the trunk stage's merge draws. In
  `routing`, 12 V6 markers: the merge draws a VIA67 at an access piece wherever the trunk pass's M7 wiring touches
  it, and 7 of those lie on the router's own VIA67 at the piece (`Cut_Short`) and 5 stand 64 nm from the router's
  VIA67 on the pad while the M7 wire only passes over the piece (`Lef58CutSpacingTable`); a VIA67 is due only where
  a pass wire ends on the piece and no VIA67 of the pass stands there. In `parasitics`, `clknet_balance_1318698`
  extracts as two parts that no resistor joins, while sign-off's `opens` item passes; its pass wire ends 4 nm off
  its access piece's centre, where the merge splits the piece into a 4 nm part, and the cause is not confirmed. The
  route stage does not touch the trunk nets, so a new merge can be judged on r42's trunk pass, but none has been
  run through a route and sign-off. Hold at FF is met by +0.33 ps in r42. Until sign-off passes there is no
  `--record`, `--release`, `make handoff` or whole-die DRC for release 1.2, the specification's table of unit
  slacks gives release 1.1's figures, and the targets below stay those of r32;
- tool: `signoff run --only drc --seed N` left 28 of the 247 windows undrawn in 66 draws on r32's build, 12 of the
  19 over the ingress register-file column among them (`make drc-window-map`), so whole-die DRC cannot be reached by
  seeds; `drc_windows` stands in for those windows, judged against the rules that sign-off counts as stock on the
  same layout. Its bad case, a 10 nm M5 square planted in the corner cell 0 18, failed on M5.W.1 in 272 s on r32's
  build; in the dense cell 6 8 its 30 um rerun was never seen to end. Tried again on sign-off 1.6d with r32's layout
  (r38): the default windows and release 1.1's 13 seeds all passed and drew the same 193 of 247 cells; and again
  on r40's layout (runs/r41-trunk-access.rst): seeds 41 and 8 passed and drew 50 windows each, 84 cells in all;
- finding T-4: routing and the ECO took at most 13.74 ps of FF hold in r27 and r28 (median 0.67 ps). A 20 ps margin
  at global route (r29) left 20 FF hold misses on window entries' scan enables and cost 20.5 ps of setup, so the
  margin stays 10 ps. One hold repair on the routed extraction (r34, on r32's ECO database) put ten delay cells at the
  FF endpoints under 10 ps, but its incremental detailed route passed over the whole die and did not finish (DRT-1231,
  then out of memory), so it is not in the flow; a margin by endpoint class has not been run;
- the slew ratio on the `rsp3_data` port buffers' inputs (up to 1.34): its cause is bus coupling on adjacent M4
  tracks in the strip above the last row, which the estimate cannot see (probe r30); the double-spacing rule for those
  nets on M4 to M7 (r35, 4 threads) brought the worst ratio to 1.163 and the worst routed slew from 268.0 to 229.8 ps,
  but only because the router moved the bus to adjacent M2 tracks, where the bits still couple; the rule is not in
  the flow, and a variant with double spacing on M2 and M3 has not been run.

Known weaknesses:

- hold at FF is met by only 0.70 ps, on the egress scan link `egr_valid` to `egr_flit[41]/SI`, which the global route
  read at +10.16 ps and the ECO at +0.70 ps before and after its swaps (runs/r32-clean-signoff.rst);
- the global-route stage's hold repair puts `HB4xp67` hold cells at the outputs of arbiter copy registers, ahead of
  their functional loads, and that stage ends at -75.5 ps of setup at SS in r26, r28 and r32; the ECO's threshold swaps
  recover it on the routed design (+21.6 ps at sign-off), with the hold cost above;
- the placement estimates of the clock at the tree and global route read the register clock spread at 115 to 141 ps
  at SS, against 85.8 ps routed, so they do not bound the routed clocks (runs/r26-clean-signoff.rst);
- release 1.1's netlist keeps 56 unloaded `BUFx2` cells and 25 unloaded gates on the window's prefix spans, which
  its RTL marks to be kept; release 1.2's RTL (c95af86) drops the mark, and `unloaded_cells` finds none;
- runs repeat exactly only at a fixed thread count: r28 repeated r26 and r27 on 8 threads, and r32 repeated r28, while the global-route
  stage on 6 threads starts from other figures (r29); r20 and r21 parted at the tree stage's detailed placement;
- the slew margin at global route holds up to a routed-to-estimate ratio of 1.25, and the `rsp3_data` port buffers'
  inputs read up to 1.34 (r30); their routed slew stays under the limit (268.0 ps at worst against 320 ps);
- `spare_check` takes an island as over the window when most scan flops of its grid cell belong to the window, so
  a grid cell near the edge of the window could change sides between stages; `scan_shift` knows spare flops by name
  only; `padding` checks the one site beside each padded cell, and would pass two padded cells one site apart,
  which the detailed placer rejects;
- the 70 ps that the specification gives for a spare gate and its detour is the plan's estimate, not derived, and
  `unit_slack` gives `func` figures only (with `scan_en` held, the timer passes no edge through a clock gate);
- release 1.2's synthesized netlist has 654 more instances than release 1.1's (45,068), as ABC maps the flat
  netlist again after the window's change;
- the leaf stage's threshold of 55 ps at SS rests on one ratio of routed to global-route clock slew, read on r20;
- a fresh read of the global-route database lacks the route to a pin on some hundreds of nets (EST-0026), so
  correlations read that way are not sound on those nets; the hold correlation is read in the stages' own sessions;
- the tree and global-route stages read the constraints before they estimate parasitics, so their repairs judge the
  port paths against a reference register chosen without wire delay; the ECO reads them after the routed parasitics,
  as sign-off does (runs/r16-r17-eco-reference.rst).

The cell count is 7.9% over the planned 47,000, an estimate; the hold cells fell from 3,690 in r09 to 2,038 in r22.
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
unconnected supply), the floorplan check, `unloaded-cells` on the synthesized netlist, `spare-check` on the placed
database, and `signoff run --early` on the placed database in both modes.

`make signoff` rebuilds every stage to GDS with the hand-off views (`make views`: GDS, LEF abstract, netlist, SPEF,
timing models of `func` and `shift` at SS, TT and FF, and the SDC of each mode and corner), runs the whole `signoff run
signoff/icb.toml`, and then the own scripts `trunk-layers`, `trunk-routing`, `padding`, `reserved-tracks`, `utilization`, `clock-skew`,
`spare-check`, `unloaded-cells`, `xprop`, `vt-mix`, `scan-shift` and `idle-power`. The global-route stage runs `trunk_landing` on its own output and
fails on any trunk pin without a free pad site in its landing window (one with room for an M7 access piece) or
without a pad (`make trunk-landing` runs it alone), and the trunk stage runs `trunk_layers` on its own output. Router violations that the trunk stage's trunk pass
leaves stay in its database, listed in the pass's report; on those and on `trunk_layers` exceptions the flow goes on to
sign-off, where `trunk-routing` and `trunk-layers` fail with each marker and exception named. The grid stage fails
on any M5-M6 supply via at a strap end that it cannot give the kit's enclosure. It takes two to four hours on 8
threads (r28: 2 h 52 min to the sign-off verdict; r32, on a slower machine, 3 h 51 min; r42 2 h 17 min), half of it in the trunk and
route stages. `make handoff RUN=name` collects the views and the `trunk_layers`, `padding` and `reserved_tracks`
reports in build/handoff/, reads the hand-off SDC back into OpenSTA (`make sdc-readback`), and writes a list (FILES) of
the commit, the run, each file's size and checksum and each report's verdict.

`make drc-window-map` maps each 10 um window that sign-off's DRC drew (from the window GDS files of the run folders in
`DRC_MAP_RUNS`, or from draw lists in `DRC_MAP_DRAWS`) to the one grid cell of 13 columns and 19 rows that holds its
centre, and lists the cells never drawn. `make drc-windows` runs the platform's KLayout deck on those cells, or on the
cells listed in `DRC_CELLS` (one "column row" a line), each clipped with a 1 um margin. It fails on a marker
inside a cell in a rule that sign-off's own DRC runs on the same layout (`DRC_STOCK`, their violations.txt files) do
not count as stock, and on a cell whose deck ends without a report. It stands in for the windows that sign-off's
seeds do not draw, and is not part of `make signoff`.

Other targets: `make bench` (quick Verilator runs), `make model`, one target for each stage (`synth`, `floorplan`,
`pdn`, `scan`, `place`, `stitch`, `cts`, `leaves`, `grt`, `route`, `eco`, `final`, and `trunk`, the trunk stage,
which routes the clock trunk alone from pads placed in each trunk pin's landing window and which the route stage
reads; the ECO stage swaps cell thresholds on the routed database to repair
setup at SS, leaves alone the cells under the hold margin at FF, and touches no wire), `make check-NAME-bad` for each
own script and for the readback, `make layout-picture`, `make unloaded-cells` on a netlist, `make spare-check` on a database, the run-record reports `make tree-report`, `make cell-count`
and `make trunk-picture` on `REPORT_DB` (the final database by default), and `make reports`, which prints the figures
of the integration notes and the specification from a finished build (`make unit-slack` gives each unit's worst slack
at SS and FF, with the decision loop apart). A stage reruns when the content of its inputs changes. `build/` may be
a link to a folder outside the checkout.
