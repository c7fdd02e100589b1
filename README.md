# ICB, the invalidation coalescing buffer

The ICB takes broadcast TLB and instruction-cache invalidations from the coherent mesh on four ingress channels, drops
those that an operation already waiting in a 28-entry window covers, and sends the rest to the sixteen core clusters on
four egress channels. Syncs close an epoch, leave after every older operation, and are answered once all sixteen
clusters have acknowledged them. The block is one hardened level, `icb`, in ASAP7 at 850 MHz, with 20 register files
and an APB port on its own 100 MHz clock. The specification is in doc/.

<img src="runs/r09-routed.png" width="200" alt="routed ICB, run r09: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre">

The design is not signed off. It is routed, with a GDS and the hand-off views, and RTL freeze is declared. The
whole sign-off run of `make signoff` (run r09) leaves three checks open: one hold path of 2.6 ps, clock slew at TT,
and one slew of 322.5 ps against 320. Two own scripts fail, `trunk_layers` and `clock_skew`. Each miss is listed in
signoff/pending.

## Targets and results

Figures come from run r09 in runs/: `make signoff` on a clone of b1d70fc through routing, continued from the ECO
stage on the clone moved to 49ab28f (only the ECO stage and documents changed between them). The RTL is that of
fce6ca3, frozen.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 accepted a cycle | 1.0 | sign-off bench, test=workload |
| sync latency behind an empty window | at most 12 cycles | 11 | sign-off bench, test=latency |
| core clock, setup at SS with 5% OCV | 1.176 ns | met, +20.5 ps | r09, sign-off slack |
| hold at SS, TT and FF | 8 ps uncertainty | -2.6 ps on one scan input path; all else met | r09, sign-off slack |
| port registers | within 5% of the period of the mean | 0 of 1,197 over, worst 52.8 ps | r09, sign-off clocks |
| clock slew at TT | at most 60 ps | 184 of 7,436 pins over, worst 92.9 ps | r09, sign-off clocks |
| SLVT share | at most 28% of cells | 0.27% (LVT 0.90%) | r09, vt_mix |
| outline | 2:3, 52% starting utilization | die 120.96 x 181.44 um, 51.62% | r09, utilization |
| cells | about 47,000 | 51,914 routed: 3,690 hold cells, 1,538 tie cells | r09 |
| static IR drop | 2.5% a rail at SS | 0.68% on VDD at 39.2 mW (estimate: typical-only macro views) | r09, sign-off ir |
| idle power | at most 15% of full load | SS 6.65%, TT 5.82%, FF 5.80% | r09, idle_power |
| trunk layers | no exceptions | 2,812 segments of trunk nets below M6 | r09, trunk_layers |
| padding | no exceptions | none | r09, padding |
| reserved tracks | no exceptions | none | r09, reserved_tracks |
| DRC | no class beyond a stock block's | none, in the deck's 50 sampled windows of 247 | r09, sign-off drc |

## RTL freeze

The RTL is frozen at fce6ca3 (runs/rtl-freeze.rst), with the outline that it gives: die 120.960 x 181.440 um
(21,947.0 um2), core 116.640 x 177.120 um (20,659.3 um2), for 51.62% starting utilization of 5,607.9 um2 of
synthesized cells and 5,056.1 um2 of register files. A later RTL change needs a reason from a report, a review
finding or a failing test.

## Closed and open

Closed: the specification, interface, integration notes, review table and model-checking record; the RTL of every
unit with all 20 register files, at a window depth of 28; the testbench (eleven runs) with its reference model,
passing on the RTL and on both netlists, with 100% of lines and branches and 29 of 30 mutants caught; the Murphi
models under `make model`; constraints for `func` and `shift`; the whole flow from synthesis to GDS under `make
signoff`, with chain stitching (17 chains), the clock tree, global and detailed routing with no violation, a
threshold-swap ECO on the routed database, and the hand-off views (GDS, abstract, netlist, SPEF, timing models at SS,
TT and FF). Sign-off passes lock, design, bench, coverage, mutants, gate-level simulation, equivalence, RTL match,
structure, size, placement, macros, grid, routing, parasitics, LVS, power, IR, corners, crossings, DRC, SDC,
constraints, exceptions and goals (r09; crossings and DRC failed there only on their pending rows, since removed).
Own scripts passing: padding, reserved_tracks, utilization, xprop, vt_mix, scan_shift and idle_power.

Open, each listed with its figure in signoff/pending:

- one hold path, `scan_in[15]` to the first flop of its chain, 2.6 ps short; the ECO swaps thresholds only and
  cannot add delay, so a flow margin or an ECO with routing is needed;
- clock slew at TT on leaf nets of up to 30 sinks over 60 um, and the register clock spread of the own `clock_skew`
  check at SS (30 pins beyond 58.8 ps of the mean); smaller leaf clusters are the next change to the tree;
- one slew of 322.5 ps against 320 ps;
- trunk nets routed partly below M6 (`trunk_layers`): global routing holds them to M6 and M7, but the detailed router
  has no layer range for a net;
- the cell count, 10% over the planned 47,000, from hold cells (mostly chain links between branches) and the tie cells
  on the register files' mask pins.

The whole run of r09 also failed `record`, whose figures were those of r05; r09's figures were written to
runs/signoff.csv with `--record`. The locked `cells` limit is 94,000, twice the specification's 47,000, and is listed
in signoff/pending. Run r07 was a `make signoff` from a clean checkout of 98f15ff from start to end; r09 reused
its own clone's stages through routing, as described above.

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

`make signoff` rebuilds every stage to GDS with the hand-off views (`make views`: GDS, LEF, netlist, SPEF, timing
models at SS, TT and FF, and the SDC of each mode), runs the whole `signoff run signoff/icb.toml`, and then the own
scripts `trunk-layers`, `padding`, `reserved-tracks`, `utilization`, `clock-skew`, `xprop`, `vt-mix`, `scan-shift` and
`idle-power`. It takes about two hours on 8 threads (r07: 114 minutes, detailed routing 58 of them, the sign-off run 18). Other
targets: `make bench` (quick Verilator runs), `make model`,
one target for each stage (`synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`, `grt`, `route`, `eco`,
`final`; the ECO stage swaps cell thresholds on the routed database to repair setup, and touches no wire), `make check-NAME-bad` for each own script, and `make layout-picture`. A stage reruns when the content of its
inputs changes. `build/` may be a link to a folder outside the checkout.
