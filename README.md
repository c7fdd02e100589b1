# ICB, the invalidation coalescing buffer

The ICB takes broadcast TLB and instruction-cache invalidations from the coherent mesh on four ingress channels, drops
those that an operation already waiting in a 28-entry window covers, and sends the rest to the sixteen core clusters on
four egress channels. Syncs close an epoch, leave after every older operation, and are answered once all sixteen
clusters have acknowledged them. The block is one hardened level, `icb`, in ASAP7 at 850 MHz, with 20 register files
and an APB port on its own 100 MHz clock. The specification is in doc/.

<img src="runs/r12-routed.png" width="200" alt="routed ICB, run r12: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre">

The design is not signed off. It is routed, with a GDS and the hand-off views, and RTL freeze is declared. The
whole sign-off run of `make signoff` from a clean checkout (run r12) leaves one check open, the clock slew at TT on 25
of 7,436 clock pins. One own script fails, `trunk_layers`. Both misses are listed in signoff/pending.

## Targets and results

Figures come from run r12 in runs/: `make signoff` from a clean checkout of 83508bb, every stage to GDS, the whole
sign-off run and every own script. The RTL is that of fce6ca3, frozen.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 accepted a cycle | 1.0 | sign-off bench, test=workload |
| sync latency behind an empty window | at most 12 cycles | 11 | sign-off bench, test=latency |
| core clock, setup at SS with 5% OCV | 1.176 ns | met, +11.3 ps | r12, sign-off slack |
| hold at SS, TT and FF | 8 ps uncertainty | met, +2.6 ps at FF | r12, sign-off slack |
| port registers | within 5% of the period of the mean | 0 of 1,197 over, worst 39.9 ps | r12, sign-off clocks |
| clock slew at TT | at most 60 ps | 25 of 7,436 pins over, worst 116.2 ps | r12, sign-off clocks |
| register clock spread | within 5% of the period of the mean, SS and FF | SS 96.0 ps, FF 75.4 ps of flop spread, no pin over | r12, clock_skew |
| slew, capacitance, fanout | Liberty's limits | met | r12, sign-off electrical |
| SLVT share | at most 28% of cells | 0.54% (LVT 0.74%) | r12, vt_mix |
| outline | 2:3, 52% starting utilization | die 120.96 x 181.44 um, 51.62% | r12, utilization |
| cells | about 47,000 (estimate) | 51,063 routed: 2,584 hold cells, 1,538 tie cells, 964 clock tree buffers and gates, 45,977 others | r12, cell_count |
| static IR drop | 2.5% a rail at SS | 0.64% on VDD at 39.6 mW (estimate: typical-only macro views) | r12, sign-off ir |
| idle power | at most 15% of full load | SS 6.91%, TT 6.05%, FF 6.02% | r12, idle_power |
| trunk layers | no exceptions | 2,881 segments of 380 trunk nets below M6 ([picture](runs/r12-trunk.png)) | r12, trunk_layers |
| padding | no exceptions | none | r12, padding |
| reserved tracks | no exceptions | none | r12, reserved_tracks |
| DRC | no class beyond a stock block's | none, in the deck's 50 sampled windows of 247 | r12, sign-off drc |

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
clock tree with leaf balancing, global and detailed routing with no violation, a threshold-swap ECO on the routed
database, and the hand-off views (GDS, abstract, netlist, SPEF, timing models at SS, TT and FF). Sign-off passes
every check but clocks: lock, design, bench, coverage, mutants, gate-level simulation, equivalence, RTL match,
structure, size, placement, macros, grid, routing, parasitics, LVS, power, IR, corners, crossings, DRC, SDC,
constraints, exceptions, slack, electrical, goals and record. Own scripts passing: padding, reserved_tracks,
utilization, clock_skew, xprop, vt_mix, scan_shift and idle_power.

Open, each listed with its figure in signoff/pending:

- clock slew at TT on 25 clock pins of two leaf nets, worst 116.2 ps, whose routed wire is longer than the tree's
  30 um cluster diameter gave (9 pins over 42 um in window entry 17, 24 pins over 63 um in tracker 1's token branch;
  in r11 a balancing buffer that took four clock pins spread over 93 um was a third cause);
- trunk nets routed partly below M6 (`trunk_layers`, 2,881 segments): the detailed router has no layer range for a
  net, and neither routing the trunk alone first nor blocking M2 to M5 outside the pin windows reached a clean result
  (run r10); 39 trunk pins lie under M6 supply strap pairs, with no free M6 track within the 0.2 um landing window.

Known weakness: synthesis keeps 56 unloaded `BUFx2` cells on the window's prefix spans, which the RTL marks to be
kept; they serve no function.

The cell count is 8.6% over the planned 47,000, an estimate. The hold cells fell from 3,690 in r09 to 2,584, mostly
on the chain links (1,791 to 145) once the chains follow the tree; 982 remain on port paths and 1,457 on functional
paths. The locked `cells` of 94,000 is a ceiling against gross error, not the estimate. Run r12 was one `make signoff`
from a clean checkout at one commit. Its sign-off failed slack and electrical only on two pending rows of r09 that no
longer had a miss under them; with those rows removed (e53769f), `signoff run --record` on the same build wrote its
figures into runs/signoff.csv.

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
`pdn`, `scan`, `place`, `stitch`, `cts`, `grt`, `route`, `eco`, `final`; the ECO stage swaps cell thresholds on the
routed database to repair setup, and touches no wire), `make check-NAME-bad` for each own script and for the readback,
`make layout-picture`, the run-record reports `make tree-report`, `make cell-count` and `make trunk-picture` on
`REPORT_DB` (the final database by default), and `make reports`, which prints the figures of the integration notes
from a finished build. A stage reruns when the content of its inputs changes. `build/` may be a link to a folder
outside the checkout.
