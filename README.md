# ICB, the invalidation coalescing buffer

The ICB takes broadcast TLB and instruction-cache invalidations from the coherent mesh on four ingress channels, drops
those that an operation already waiting in a 28-entry window covers, and sends the rest to the sixteen core clusters on
four egress channels. Syncs close an epoch, leave after every older operation, and are answered once all sixteen
clusters have acknowledged them. The block is one hardened level, `icb`, in ASAP7 at 850 MHz, with 20 register files
and an APB port on its own 100 MHz clock. The specification is in doc/.

<img src="runs/r26-routed.png" width="200" alt="routed ICB, run r26: ingress register files in the west column, trackers along the north edge, egress register files in the east column, the window in the centre">

Release 1.0 (tag v1.0, run r22) is signed off with one target of the requirements unmet: 2,365 trunk segments below
M6. Main is working toward release 1.1, which routes the clock trunk on M6 and M7 only. Run r26, one `make signoff`
from a clean checkout of ef78126 on 8 threads, met the trunk rule for the first time (`trunk_layers` passes with no
exception) and passed every own script, but failed sign-off on hold at FF (-2.41 ps on one endpoint) and on three M5
end-of-line markers of its routing check (runs/r26-clean-signoff.rst). Run r27 ran the two fixes now on main (route
obstructions over the trunk's M5 end-of-line keep-out; flops guarded at twice the hold margin in the ECO) on a copy of
r26's build from the route stage on, and gave **SIGNOFF PASS** with `trunk_layers` passing (runs/r27-eco-fixes.rst).
r27 is not a clean checkout, so release 1.1 is not yet made. RTL freeze is declared. Release 1.0's hand-off package
is that of `make handoff RUN=r22` (runs/release-1.0.rst).

## Targets and results

Figures come from run r26 (runs/r26-clean-signoff.rst): `make signoff` from a clean checkout of ef78126 on 8 threads.
The RTL is that of fce6ca3, frozen. Commits after ef78126 change records, documents and signoff/pending, and the
route stage and the ECO's hold guard, which run r27 ran on r26's build from the route stage on: there hold is met
(+0.70 ps at FF, +13.9 at TT, +27.8 at SS), setup +21.6 ps, and the routing check passes (runs/r27-eco-fixes.rst). Release
1.0's figures (r22) are in runs/r22-clean-signoff.rst.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 accepted a cycle | 1.0 | sign-off bench, test=workload |
| sync latency behind an empty window | at most 12 cycles | 11 | sign-off bench, test=latency |
| core clock, setup at SS with 5% OCV | 1.176 ns | met, +25.4 ps | r26, sign-off slack |
| hold at SS, TT and FF | 8 ps uncertainty | **not met**: -2.41 ps at FF on one endpoint; +4.2 ps at TT, +18.2 ps at SS | r26, sign-off slack |
| port registers | within 5% of the period of the mean | met, 26.8 ps from the mean | r26, sign-off clocks |
| clock slew at TT | at most 60 ps | met, 50.0 ps at worst | r26, sign-off clocks |
| register clock spread | within 5% of the period of the mean, SS and FF | met, SS 86.0 ps and FF 62.1 ps of spread, no pin over | r26, clock_skew |
| slew, capacitance, fanout | Liberty's limits | met | r26, sign-off electrical |
| SLVT share | at most 28% of cells | 0.36% (LVT 1.12%) | r26, vt_mix |
| outline | 2:3, 52% starting utilization | die 120.96 x 181.44 um, 51.62% | r26, utilization |
| cells | about 47,000 (estimate) | 50,713 placed | r26, sign-off size |
| static IR drop | 2.5% a rail at SS | 0.72% (4.55 mV) at 39.7 mW (estimate: typical-only macro views) | r26, sign-off ir |
| idle power | at most 15% of full load | SS 6.86%, TT 6.02%, FF 6.00% | r26, idle_power |
| trunk layers | no exceptions | met: no exception on 466 trunk nets ([picture](runs/r26-trunk.png)) | r26, trunk_layers |
| padding | no exceptions | none | r26, padding |
| reserved tracks | no exceptions | none, in the routed design and in the abstract | r26, reserved_tracks |
| routing | no violation | **not met**: 3 M5 end-of-line markers beside one trunk pad | r26, sign-off routing |
| DRC | no class beyond a stock block's | none, in the deck's 50 sampled windows of 247 | r26, sign-off drc |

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
project's constraints). Sign-off: SIGNOFF PASS at `icb` from a clean checkout for release 1.0 (r22), with `--record`
and `--release`. The trunk stage (since ef78126 read by the route stage) routes every trunk pin's via stack to a pad
in its landing window and the trunk nets between their pads on M6 and M7 alone, along the global-route stage's tree,
and stores them FIXED; `trunk_layers` passes on its output and on r26's final database, with the trunk stage's list
of nets equal to the nets it checks (466). Own scripts passing in r26: trunk_layers, padding, reserved_tracks,
utilization, clock_skew, xprop, vt_mix, scan_shift and idle_power. Clock slew
at TT is met since the leaf stage (50.0 ps in r26). Slew at SS is repaired at global route with a 20% margin set from
the routed-to-estimate ratio of r19, and has been met in r19 to r22 and r26. Synthesis gives the same netlist in every
run.

Open:

- r26's two sign-off misses are fixed on main and passed in r27, which is not a clean checkout; a clean
  `make signoff` of main is the next run;
- release 1.1 itself: `--record`, `--release`, `make handoff`, the integration notes (still r22's figures), DRC over
  all 247 windows by seeds, and the tag v1.1 wait for a clean run that passes sign-off. For the DRC, the windows
  that seeds 1 to 38 draw were read, approximately, from the clipped layouts of short runs on r22's build: about 205
  of the 247 in all, and a greedy choice needs 23 of those seeds to cover them, at about 14 minutes a run;
- finding T-4: on r26 routing took at most 18.6 ps of FF hold (median 0.6 ps) from the 1,960 endpoints under 25 ps at
  global route, the ECO's swaps included; the global route's hold margin (10 ps) is not yet set from it.

Known weaknesses:

- in r27 hold at FF is met by only 0.70 ps, on the egress scan link `egr_valid` to `egr_flit[41]/SI`, which the ECO
  read at +0.70 ps before and after its swaps (runs/r27-eco-fixes.rst);
- the global-route stage's hold repair puts `HB4xp67` hold cells at the outputs of arbiter copy registers, ahead of
  their functional loads, and that stage ends at -75.5 ps of setup at SS in r26 (-53.6 ps in r24); the ECO's
  threshold swaps recovered it on the routed design (+25.4 ps at sign-off), with the hold cost above;
- the placement estimates of the clock at the tree and global route read the register clock spread at 115 to 141 ps
  at SS, against 86.0 ps routed, so they do not bound the routed clocks (runs/r26-clean-signoff.rst);
- in r22 (release 1.0) hold at FF was met by 1.8 ps on a scan chain link that the global route read at +10.7 ps;
  the margin of 10 ps was not set from a correlation, and r26's correlation (above) is the first read on a whole
  route with the trunk stage;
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
alone), and the trunk stage runs `trunk_layers` on its own output and fails on any exception. It takes about three hours on 8 threads (r26), half of it in
the trunk and route stages. `make handoff RUN=name` collects the views and the `trunk_layers`, `padding` and `reserved_tracks`
reports in build/handoff/, reads the hand-off SDC back into OpenSTA (`make sdc-readback`), and writes a list (FILES) of
the commit, the run, each file's size and checksum and each report's verdict.

Other targets: `make bench` (quick Verilator runs), `make model`, one target for each stage (`synth`, `floorplan`,
`pdn`, `scan`, `place`, `stitch`, `cts`, `leaves`, `grt`, `route`, `eco`, `final`, and `trunk`, the trunk stage,
which routes the clock trunk alone from pads placed in each trunk pin's landing window and which the route stage
reads; the ECO stage swaps cell thresholds on the routed database to repair
setup at SS, leaves alone the cells under the hold margin at FF, and touches no wire), `make check-NAME-bad` for each
own script and for the readback, `make layout-picture`, the run-record reports `make tree-report`, `make cell-count`
and `make trunk-picture` on `REPORT_DB` (the final database by default), and `make reports`, which prints the figures
of the integration notes from a finished build. A stage reruns when the content of its inputs changes. `build/` may be
a link to a folder outside the checkout.
