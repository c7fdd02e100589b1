Release 1.0
===========

Release 1.0 of the ICB is tagged ``v1.0``, on the commit that adds this record. Its RTL is that of fce6ca3, frozen,
and its flow, constraints and sign-off configuration are those of 61ea6ad; the commits after it change only the
documents, the run records, the recorded figures and the text of the pending row.

It rests on run r15: ``make signoff`` at 61ea6ad on the build of run r14, which was a ``make signoff`` from a clean
checkout of cfe2f3d. r15 reused r14's stages through detailed routing, whose inputs are unchanged by content, and
rebuilt the ECO, the final stage, the GDS, the views, the whole sign-off run and every own script.

Verdict
-------

::

  make signoff (r15):                         SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/icb.toml --record:      SIGNOFF PASS icb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff run signoff/icb.toml --release:     SIGNOFF PASS icb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts: padding, reserved_tracks, utilization, clock_skew, xprop, vt_mix, scan_shift and idle_power pass.
``trunk_layers`` fails with 3,336 trunk segments below M6 on 413 nets. It stands in signoff/pending with its cause
and the three attempts of run r10, and is the one open item of the release.

Hand-off
--------

``make handoff RUN=r15`` on r15's build collected the package in build/handoff/:

::

  commit 61ea6ad8ae83eb889a7d5dc93e2f7f06e7b08c24, clean checkout
  run r15

  files (bytes, sha256):
    icb.odb                 146678712  45e479f4105f3cb80f5535fc76834598db69a1a4ca03fd3031a4f1c1b44f8eaa
    icb.gds                  87444816  faab8913679c7f6551f96ab0d6573dd9b116841159c941a0a66ea85f6067a67e
    icb.lef                    310850  412cfb1c6830aa7602f5180fa03b238059366446d240470868857c6dcab136ae
    icb.v                    17038117  965ec0842c3b98d0e6843d12666fbee3e50071513861cdf70403e08baa4d2fba
    icb.spef                 89838739  452e49e22e66122920fcf25a0ec3428bbdb739692ea34f7cdb83c81848c18c73
    icb_SS.lib                1050326  4d0bba6b68a1abee5ac051d7bb944eb16595bbae772c873e75c2e0ed27d635f1
    icb_TT.lib                1049096  082d7c0508afd81dd69a684b7c45b816d0b315eaeeca4a956a013f9d39c744e9
    icb_FF.lib                1047610  f31f81e725875d39904d5d81b3bc45dbb9c7c5d11e55edb8c61da88f723e0841
    icb_shift_SS.lib          1068320  78c48fdd9ec532e650ea7a0162d38d386541b360326363d481001bdaa3f39565
    icb_shift_TT.lib          1067040  9573abdacec8fa176922d07a5614f4e8a0df1108bfe831bdf1139da7403291f9
    icb_shift_FF.lib          1065517  39f8ce4d9377ceeb31ca98f1b3131cc72bdf159243ab6479e63cff5273aa5089
    icb_func_SS.sdc            608375  077bf1357a2a513df715f19a0e2799d6ce4c148e5da9ccb69a93c3a0d16e78fc
    icb_func_TT.sdc            598831  41a76055d8edce9b49dabca3199c33ba519306b8ee6608de056d3bace9945d6b
    icb_func_FF.sdc            608375  6a08be2fb1292c5e6eae8c2b1d2b818892ef12b53c04ece95b8a0f387468a32b
    icb_shift_SS.sdc           597767  3561acdb3479a359d533e1d6e25904fee7566d7722450cb50bb0cf20d2646e99
    icb_shift_TT.sdc           576127  673ed5443681c2ba0a65a9c62e134239369c70b8a40076ca111b0d70b6d7cb05
    icb_shift_FF.sdc           580899  8cb877a30c36cc485bca72eda1d0a49d5d4a8cd69779adb7ebada1516de71c76
    trunk_layers.rpt           446605  e85eb9453bf6bc96382864d6fe88bac1aa114246f32d4dcdd001c3d76f8bcf03
    padding.rpt                  1587  f236abcfbb26f41c2cfc9e630aac88899592365bfc4be6bb479e45d592e80556
    reserved_tracks.rpt           840  a25c5f015e0e4c1e260a07afe7b099c325b473deb9a7490cd24c783a649c3941

  verdicts:
    sdc_readback: PASS, 6 hand-off SDC read back
    trunk_layers: FAIL 3336 exceptions on 413 trunk nets, first: net clk: M5 at (0.624 83.908) (0.648 84.316), away from the net's pins (report build/checks/trunk_layers.rpt)
    padding: PASS
    reserved_tracks: PASS

The hand-off SDC, one for each mode and corner, were read back into OpenSTA on the final netlist and parasitics
(``make sdc-readback``): each loaded without a warning and gave the same worst setup and hold slacks, overall and for
each clock, as the project's constraints, within 0.1 ps. Its two bad cases (a clock period changed, a constraint on a
port that does not exist) each failed as expected once, on r12's views.

Clean-checkout build of the release commit
------------------------------------------

The release commit was then built by one ``make signoff`` from a clean checkout (run r16, 135 minutes on 8 threads). It
did not sign off: setup at SS missed by 3.3 ps on a path from ``rsp1_credit`` (SIGNOFF FAIL on slack, and on record
through the same figure). The cause was in the ECO stage, which read the constraints before the routed parasitics and
so timed the port budgets against a reference register 26.7 ps earlier than sign-off's (r16-r17-eco-reference).

* a9f4e96 fixed the ECO. On r16's routed design it gave SIGNOFF PASS (run r17, ECO and later stages only).
* A clean checkout of a9f4e96 (run r18) then met setup as the ECO predicted (+20.4 ps), but missed clock slew at TT on
  2 pins (93.4 ps) and slew at SS on 4 pins (323.9 ps), on a placement that differs from r16's (r18-clean-signoff).

* A clean checkout of 33fb8fb (run r19), with grouped leaf balancing, met every check, both of r18's misses among
  them, and failed only on the two pending rows that still stood for them (r19-clean-signoff).
* Clean checkouts of 9bdac58 (run r20, a repeatable synthesis netlist) and 34139e8 (run r21, a 20% slew margin at
  global route and the pending rows removed) each missed clock slew at TT on the same two clock pins of one leaf net
  (63.0 and 62.5 ps against 60 ps), and met every other check (r20-leaf-slew, r21-clean-signoff).

Release 1.0 is therefore not signed off from a clean checkout of its commit or of any later one. The tag ``v1.0`` stays
on 5490bc7, with r15's verdicts above as its record, and is not moved until one ``make signoff`` from a clean checkout
gives SIGNOFF PASS; the misses stand in signoff/pending. ``signoff run --release`` was not run, since no clean run has
passed.

``make handoff RUN=r21`` ran on r21's build, from its clean checkout. It is the latest package, from a routed design
that is not signed off (clock slew at TT, above):

::

  commit 34139e815723ae9c2eb6fab2f57e67d3ff7e1958, clean checkout
  run r21

  files (bytes, sha256):
    icb.odb                 146868563  274ac511fac9936f647fee3a665837d3404bfbf58bc546eef8281e0285a02d45
    icb.gds                  87652414  9a5aa056e56bf47a321e47bb30c2cd9f18442da50c52275e082daecdfa7d97b3
    icb.lef                    310850  412cfb1c6830aa7602f5180fa03b238059366446d240470868857c6dcab136ae
    icb.v                    17052794  f8b4136a21294d6465505489b5a53591835bdb962ac7d9d713cc460883a1862b
    icb.spef                 90072179  e8f3050b61ba75c6e57381149d1869628c0b64fc9be7b9e1f6a15b4a52bf91ce
    icb_SS.lib                1050323  8be835bd62c40311baf08fa3d81baa0375ff1d8bc5b1a16313fd77b4b5b0dee9
    icb_TT.lib                1049139  37e35d8e528a2f87de1f4baed6d3aab890da5b610e7b5d52f29176f6ce1a2587
    icb_FF.lib                1047622  e27738ae832b657731c0ee15e77efdeec0845bb8fde0b93b33f7a489742daafb
    icb_shift_SS.lib          1068315  e2e178378ff2092a332bf9c3a5d8a73d582150e0147597902c4d9f3dd4a50304
    icb_shift_TT.lib          1067083  a09fdc3e11ade024460e81bd8b0a731ea1bfdd3cf122c10961af555a32e8887d
    icb_shift_FF.lib          1065529  68e21be6531bad54ea48207e22b2e43ceac1236f9fd5361e2cae0445d16973dd
    icb_func_SS.sdc            591507  f8fffd291388b5c76588ea27f4b3595e7edecf1ad1097d06a69659904fa53210
    icb_func_TT.sdc            591507  787c788e8fc929fa7f967c8babfd12e8afe4a5087b6524755786936a134fc10b
    icb_func_FF.sdc            596279  915f38335460c8e37fd8eee5dda4aefa95fb9d0f3ef0e038f7ce1cfc6f5dfe93
    icb_shift_SS.sdc           599489  929661ba407d446152426f4c2b420c3083b63beb32a1a4d269a7c025a733c396
    icb_shift_TT.sdc           600153  b3dfd050341e6ba29e5b84f4468de1abd05ff38ea5e16ebc6c8f1f16fcfdb7c2
    icb_shift_FF.sdc           600153  1f621b7bf936aa4347c491c899de49fdbf1243691558c487de235183c04d7cff
    trunk_layers.rpt           440595  b9a159b507919e170b1815a790cf22ffdec1181bdbda6feee8930b1335c0caba
    padding.rpt                  1549  a3e66176be5f73f30c557016c36d792eee01fa604744aaf24cd31b6fc9d37564
    reserved_tracks.rpt           840  296d771e9c28dfe0dad25fc195605250d3b62e12c9860cb3ab935cfd5923d824

  verdicts:
    sdc_readback: PASS, 6 hand-off SDC read back
    trunk_layers: FAIL 3220 exceptions on 466 trunk nets, first: net clk: M5 at (0.624 83.908) (0.648 84.316), away from the net's pins (report build/checks/trunk_layers.rpt)
    padding: PASS
    reserved_tracks: PASS
