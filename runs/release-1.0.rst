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

Release 1.0 is therefore not signed off from a clean checkout of its commit. The tag ``v1.0`` stays on 5490bc7, with
r15's verdicts above as its record, and is not moved until one ``make signoff`` from a clean checkout gives SIGNOFF
PASS; the misses stand in signoff/pending.

``make handoff RUN=r18`` ran on r18's build, from its clean checkout, in 7 minutes. It is the latest package, from a
routed design that is not signed off (clock slew at TT and slew at SS, above):

::

  commit a9f4e96482e6cd90239d475da27effc58a28e0a4, clean checkout
  run r18

  files (bytes, sha256):
    icb.odb                 146619815  4d4e257e3a6f627cbf00745ce20b816eb952fe441ab8527008be7779097316be
    icb.gds                  87485106  c86da278e471399af8979852783049532afc56f895e7207be0f84fd48cbb841a
    icb.lef                    310850  412cfb1c6830aa7602f5180fa03b238059366446d240470868857c6dcab136ae
    icb.v                    17042882  3194783f5de8b327ff585e1e8f3e79463fa1f37a144b8218891a52392ac87a0f
    icb.spef                 89534395  d22df3b232c03b2217aa6bbb6e15ff540c5aba9fbe06242aab9d3e3be9688a79
    icb_SS.lib                1050315  cd1f17daaf54132f1ac6d6c15e4289cce6715c624ee6011cf89a93846e797f61
    icb_TT.lib                1049076  3250cbb2dbe0a9cddfd4ae9c34eac2e5933b845a1ad884c6c2cf6ddb71a0cad7
    icb_FF.lib                1047587  94b7b821ef7901ada5d657819b768ced5e5fbc3c41c54d365dd3108504c5fc8b
    icb_shift_SS.lib          1068306  0e5c873b4c4479abdc7bf1493261e18e9bb399ac5d1d00d40bddd60b0e44b277
    icb_shift_TT.lib          1067017  fcb50aad6a2bbbb3e1a16cb180fba19b2db441237de56984ca13202188941c63
    icb_shift_FF.lib          1065494  9bee90e633b6a422515cbb8daad5281bcb81a75fd9ee9f61ce603079d84b25af
    icb_func_SS.sdc            601217  656724fb1b53b1787972754344cd7214cc9230e4be1a28104e13460cf59f2acf
    icb_func_TT.sdc            605989  9064b1673277c25a55b0f00ef0c15ef147147786705d9b6e137402a8564fe4b5
    icb_func_FF.sdc            608375  7d65759c7bf6f4ce03a55a79eb69df9411e1630e831b8ef276fd7d2ba4ff635e
    icb_shift_SS.sdc           576127  1742ee99adcd3af6b763889f90d994474a90351b69b285e243571221dc87d557
    icb_shift_TT.sdc           568077  8f78d99b85c967d45d9b3907754e28705e58a9047b0eaee7e23965bd625be2cd
    icb_shift_FF.sdc           577621  668f86dfb792f90ac9ddc9946a554cd56b94bf2fefd1dd095af3c3261bb8b196
    trunk_layers.rpt           406361  34f446322317bb3493abe38df766c1c580cc356b31e4a743c3092970fb23092b
    padding.rpt                  1701  fc8f8c77542d6dd8be83f8591de96cf19c759c597e158acf11ce3fcbe0fffea4
    reserved_tracks.rpt           840  78795282b8f3d1862bfb0bfd1c7d82c67981eb1fdf1f07d5034c6a5a02e2103e

  verdicts:
    sdc_readback: PASS, 6 hand-off SDC read back
    trunk_layers: FAIL 3117 exceptions on 294 trunk nets, first: net clk: M5 at (0.624 83.908) (0.648 84.316), away from the net's pins (report build/checks/trunk_layers.rpt)
    padding: PASS
    reserved_tracks: PASS
