Runs
====

Each row is one run of the flow. Slack is setup at SS in ``func``, with ideal clocks before the tree and propagated
clocks after it, in ps; TNS in ns. Hold is the worst at SS and FF, in ps, and is not judged before the tree. Area is standard cells plus macros, in um2. A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
   * - r01
     - window first version, flow of bc4d077
     - global placement, no timing repair
     - -202
     - -533
     - not run
     - 0
     - not run
     - 11,643
     - 53,686
   * - r02
     - 4ca96fa, flow of the scan-swap commit
     - placement with setup repair and threshold swap
     - -6.0
     - -0.006
     - not run
     - 0
     - not run
     - 11,986
     - 48,958
   * - r03
     - window depth 28, flow of the clock-tree commit
     - placement with setup repair
     - -5.4
     - -0.099
     - not run
     - 0
     - not run
     - 11,629
     - 46,827
   * - r04
     - as r03
     - clock tree, stopped in setup repair
     - -369
     - -98.7
     - -154
     - not run
     - not run
     - not measured
     - not counted
   * - r05
     - ab2e92a, flow of 6079259 with the views from the routed database
     - detailed routing, GDS and a whole sign-off run
     - -106
     - -1.65
     - +1.0
     - 0
     - 0 from the router; 18 from the kit's deck
     - 22,143 die
     - 52,338
   * - r06
     - 6804e10 (input registers), scan ports of the pclk chain timed against pclk
     - placement with setup repair, and the early sign-off run in both modes
     - +0.5
     - 0
     - not run
     - not run
     - not run
     - 11,598
     - 46,241
   * - r07
     - 6804e10, flow of 98f15ff, from a clean checkout
     - make signoff: routing, GDS, the whole sign-off run and the own scripts
     - -49
     - -0.59
     - -2.1
     - 0
     - 0 from the router; 2 from the kit's deck
     - 21,947 die
     - 50,438
   * - r08
     - fce6ca3 (write mask at ones), flow of 049a3a0, from a clean checkout
     - make signoff, with an ECO stage that took the wires off 197 nets
     - +0.6 before the ECO, not judged after it
     - 0
     - not judged
     - 0
     - 0 from the router; not judged after the ECO
     - 21,947 die
     - not counted
   * - r09
     - fce6ca3 (RTL freeze), flow of b1d70fc through routing and 49ab28f from the ECO stage
     - make signoff: routing, threshold-swap ECO, GDS, the whole sign-off run and the own scripts
     - +20.5
     - 0
     - -2.6
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 51,914
   * - r10
     - r09's global route, trunk nets routed alone in three ways
     - detailed routing of the trunk nets alone, judged by trunk_layers
     - not timed
     - not timed
     - not timed
     - 0
     - 0 and 258 from the router
     - 21,947 die
     - 51,914
   * - r11
     - fce6ca3, flow of 3dc522f, stage by stage in the working build
     - make signoff: tree with leaf balancing, chains by the tree, routing, ECO, GDS, sign-off and own scripts
     - +20.5
     - 0
     - +3.4
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,540
   * - r12
     - fce6ca3, flow of 83508bb, clean checkout
     - make signoff, every stage to GDS, the whole sign-off run and the own scripts
     - +11.3
     - 0
     - +2.6
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 51,063
   * - r13
     - fce6ca3, flow of d4fa82a, clean checkout
     - make signoff; leaf buffers moved into their sinks' box
     - +10.8
     - 0
     - +2.9
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,829
   * - r14
     - fce6ca3, flow of cfe2f3d, clean checkout
     - make signoff; leaves also split across gaps over 20 um
     - +24.9
     - 0
     - +6.6
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,759
   * - r15
     - fce6ca3, flow of 61ea6ad, on r14's build
     - make signoff from the ECO on; SIGNOFF PASS
     - +24.9
     - 0
     - +6.6
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,759
   * - r16
     - fce6ca3, flow of 5490bc7, clean checkout
     - make signoff; SIGNOFF FAIL on setup at SS by 3.3 ps
     - -3.3
     - -0.004
     - +1.7
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 51,075
   * - r17
     - fce6ca3, flow of a9f4e96, on r16's build
     - make signoff from the ECO on; SIGNOFF PASS
     - +21.1
     - 0
     - +1.7
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 51,075
   * - r18
     - fce6ca3, flow of a9f4e96, clean checkout
     - make signoff; SIGNOFF FAIL on clock slew at TT (2 pins) and slew at SS (4 pins)
     - +20.4
     - 0
     - +3.8
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,769
   * - r19
     - fce6ca3, flow of 33fb8fb, clean checkout
     - make signoff; SIGNOFF FAIL only on the pending rows of r18's two misses, which it met
     - +21.1
     - 0
     - +1.6
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,260
   * - r20
     - fce6ca3, flow of 9bdac58, clean checkout
     - make signoff; SIGNOFF FAIL on clock slew at TT (2 pins, 63.0 ps, one leaf net) and a pending row it met
     - +20.4
     - 0
     - +7.8
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 51,084
   * - r21
     - fce6ca3, flow of ef7266e, clean checkout of 34139e8
     - make signoff; SIGNOFF FAIL on clock slew at TT (2 pins, 62.5 ps, r20's leaf net)
     - +20.2
     - 0
     - +7.4
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,765
   * - r22
     - fce6ca3, flow of 9ba5140, clean checkout of 1865e89
     - make signoff; SIGNOFF PASS; own scripts pass but trunk_layers (2,365 segments); --record and --release
     - +21.6
     - 0
     - +1.8
     - 0
     - 0 from the router; none from the kit's deck
     - 21,947 die
     - 50,650
   * - r23
     - fce6ca3, r22's tree, flow of 18149c2 with the trunk stage on trial
     - global route (tree cells moved off the M6 strap pairs), then the trunk nets alone; no whole route
     - +0.5 at global route
     - 0
     - +10.0 at global route
     - 0
     - 55 on the trunk pass (38 after the stubborn iteration; 788 trunk_layers exceptions on it)
     - not read
     - not counted
   * - r24
     - fce6ca3, r22's tree, flow of 085d21c with the trunk stage on trial
     - global route (tree cells moved until every trunk pin has a pad), then the trunk stage in three trials
     - -53.6 at global route
     - -1.67
     - +10.0 at global route
     - 0
     - stacks 0; trunk pass 0 with 1,077 trunk_layers exceptions, or DRT-0255 when held to M6 and M7
     - not read
     - not counted

   * - r25
     - fce6ca3, r24's global route, flow of e0c0afb and ef78126
     - the trunk stage alone: the trunk nets' global route at M6-M7, then the global-route stage's footprint as guides
     - not read
     - not read
     - not read
     - not read
     - stacks 0, trunk pass 0; trunk_layers 0 exceptions on the stage's output
     - not read
     - not counted
   * - r26
     - fce6ca3, clean checkout of ef78126
     - make signoff with the route stage reading the trunk stage; SIGNOFF FAIL (hold at FF, three M5 end-of-line
       markers); trunk_layers and every other own script pass
     - +25.4
     - 0
     - -2.41 (FF)
     - 0
     - 0 from the router; 3 from sign-off's routing check; none from the kit's deck
     - 21,947 die
     - 50,713
   * - r27
     - fce6ca3, flow of r26 with the route obstructions and the ECO's flop guard, on r26's build from the route on
     - make signoff; SIGNOFF PASS; trunk_layers and every own script pass
     - +21.6
     - 0
     - +0.70 (FF)
     - 0
     - 0 from the router; none from sign-off's routing check or the kit's deck
     - 21,947 die
     - 50,713
   * - r28
     - fce6ca3, clean checkout of ecfa6bc
     - make signoff; SIGNOFF PASS; trunk_layers and every own script pass; ``--record`` passes; DRC seed 25 finds one
       V5.M5.EN.1 at a supply strap end, so the build is not released
     - +21.6
     - 0
     - +0.70 (FF)
     - 0
     - 0 from the router and sign-off's routing check; none in the deck's default windows, 1 in seed 25's
     - 21,947 die
     - 50,713
   * - r29
     - fce6ca3, global-route stage of main on r26's leaf stage, 6 threads, hold margin 10 ps and 20 ps
     - global route with repair; 20 ps not taken (FF hold misses on scan enables, setup 20.5 ps worse)
     - -93.8 / -114.3
     - -3.80 / -4.88
     - +10.06 / -14.27 (FF, ``scan_en`` free)
     - 0
     - not run
     - not measured
     - not counted
   * - r30
     - fce6ca3, r27's build read by a probe, no stage run
     - slew at SS of the ``rsp3_data`` port buffers' inputs, global route against routed: bus coupling on M4
     - not read
     - not read
     - not read
     - not read
     - not run
     - not measured
     - not counted
   * - r31
     - grid stage with the strap-end margin at 48 nm on r28's floorplan; the added M5 piece on a copy of r28's final
       database
     - grid stage and DRC seed 25 only
     - not read
     - not read
     - not read
     - not read
     - none in seed 25's windows
     - not measured
     - not counted
   * - r32
     - fce6ca3, clean checkout of 0e505f7 (release 1.1)
     - make signoff; SIGNOFF PASS; trunk_layers and every own script pass; ``--record`` and ``--release`` pass; DRC
       seeds and ``drc_windows`` over the rest of the die pass
     - +21.6
     - 0
     - +0.70 (FF)
     - 0
     - 0 from the router and sign-off's routing check; none in the deck's windows or in ``drc_windows``
     - 21,947 die
     - 50,713
   * - r33
     - c95af86 with the spare islands of 53265ea, working build
     - global route; islands judged by ``spare_check``, ``padding``, ``scan_shift`` and ``--early``
     - +0.9 (estimate)
     - 0
     - +10.2 (estimate)
     - 0
     - not run
     - 12,303
     - 51,831 with 881 spares
   * - r34
     - fce6ca3, r32's ECO database with a hold repair on the routed extraction, 3 threads
     - ECO hold repair: 10 delay cells placed, detailed route not finished (DRT-1231 once, then out of memory)
     - +21.6 (before the repair)
     - 0
     - +0.70 (FF) before; not read after
     - not read
     - 27 router violations at 60% of the first pass
     - not measured
     - 50,723
   * - r35
     - fce6ca3, flow of 95f3905 with double spacing on the 24 nets into the ``rsp3_data`` port buffers, on r32's leaf
       stage, 4 threads
     - final stage and sign-off timing (8 groups pass, PARTIAL); worst slew ratio 1.163 (r32: 1.341), the bits moved to
       adjacent M2 tracks
     - +20.7
     - 0
     - +6.18 (FF)
     - 0
     - 0 from the router; sign-off's routing check and the deck not run
     - 21,947 die
     - 50,821
   * - r36
     - c95af86, clean checkout of 37b4859 (spare islands), release 1.2's first clean run
     - make signoff stopped in the trunk stage: 9 router violations in the trunk pass, all on M6 in the window
     - +0.9 (global route, estimate)
     - 0
     - +10.2 (global route, estimate)
     - 0
     - 9 in the trunk pass
     - not reached
     - not reached
   * - r37
     - c95af86 with pads of two nets 168 nm apart on M6, r33's leaf stage
     - trunk stage stopped: 4 router violations in the trunk pass (r36: 9)
     - +0.1 (global route, estimate)
     - 0
     - +10.1 (global route, estimate)
     - 0
     - 4 in the trunk pass
     - not reached
     - not reached
   * - r38
     - fce6ca3, clean checkout of 0e505f7 (release 1.1's build commit) on a new machine, 8 threads
     - final database and GDS, resumed after a stop in the route stage; sign-off's structure check with the
       unread-input waiver by bit passes on the final database, whose odb and netlist are release 1.1's byte for byte
     - -75.48 (global route, estimate, as r32)
     - not read
     - +0.70 (FF, after the ECO, as r32)
     - 0
     - 0 from the router, as r32; sign-off 1.6d's deck passes in the default windows and 13 seeds
     - not measured
     - not counted
   * - r39
     - c95af86, clean checkout of aa2c2b5 through global route, then its trunk stage with the router's whole schedule
       in the trunk pass (a trial, not in the flow)
     - trunk stage, trunk pass stopped unfinished: 4 router violations from the 6th iteration to the 20th
     - +0.10 (global route, estimate, as r37)
     - 0
     - +10.14 (global route, estimate, as r37)
     - 0
     - 4 in the trunk pass
     - not reached
     - not reached
   * - r40
     - c95af86, clean checkout of 92c4987 through global route, then the trunk stage of 79ec425 (repair rounds, not
       kept) and ``make signoff`` of 7b5b4a8 on the same build folder, 8 threads
     - ``make signoff`` to its end: SIGNOFF PASS, and the own scripts pass but ``trunk_routing`` (4 router
       violations left by the trunk pass) and ``trunk_layers`` (5 exceptions on one stack)
     - +20.2
     - not read
     - +30.2 (SS), +5.9 (FF)
     - 0
     - 0 from the route stage; 4 in the trunk pass; sign-off's DRC in its default windows passes
     - not measured
     - 51,955 placed

   * - r41
     - c95af86, r40's build folder up to the leaf stage, then the stages from global route on of b22a29b to
       7b5d806 (an M7 access piece on every trunk pad), 8 threads, the route stage on 6
     - ``make signoff`` to its end, as r42; the route stage stopped twice on a trunk net's broken connectivity
       (DRT-0206) before the merge of 7b5d806
     - as r42
     - not read
     - as r42
     - 0
     - 0 in the trunk pass and the route stage; sign-off's routing check 12 on V6
     - not measured
     - as r42
   * - r42
     - c95af86, clean checkout of 7b5d806, 8 threads
     - ``make signoff`` to its end: SIGNOFF FAIL on routing (12 V6 markers at VIA67s that the trunk merge draws) and
       parasitics (one trunk net in two parts); every own script passes, ``trunk_routing`` and ``trunk_layers``
       among them
     - +20.1
     - not read
     - +29.8 (SS), +0.33 (FF)
     - 0
     - 0 from the trunk pass and the route stage; sign-off's routing check 12 on V6; its DRC in the default windows
       passes
     - not measured
     - 51,784 placed

Records
-------

.. toctree::

   r01-first-placement
   r02-placed-repair
   r03-depth-28
   r04-first-clock-tree
   r05-routed
   r06-input-registers
   r07-clean-checkout
   r08-mask-and-eco
   r09-signoff
   r10-trunk-attempts
   r11-tree-and-chains
   r12-clean-signoff
   r13-r14-leaf-buffers
   r15-signoff
   r16-r17-eco-reference
   r18-clean-signoff
   r19-clean-signoff
   r20-leaf-slew
   r21-clean-signoff
   r22-clean-signoff
   r23-trunk-stage
   r24-trunk-pads
   r25-trunk-guides
   r26-clean-signoff
   r27-eco-fixes
   r28-clean-signoff
   r29-hold-margin-trial
   r30-rsp3-slew
   r31-strap-end
   r32-clean-signoff
   r33-spares-placement
   r34-routed-hold-repair
   r35-rsp3-spacing
   r36-clean-signoff
   r37-trunk-pads
   r38-release-1.1-rebuild
   r39-trunk-schedule
   r40-trunk-stage
   r41-trunk-access
   release-1.0
   release-1.1
   rtl-freeze
