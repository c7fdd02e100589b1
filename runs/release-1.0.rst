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

Not run
-------

The release commit has not been built by one ``make signoff`` and ``make handoff`` from a clean checkout. Its signed-off
figures come from r15, which reused r14's clean-checkout stages through detailed routing; r14 itself, at cfe2f3d,
failed the own ``clock_skew`` at SS by 0.7 ps, which the ECO's swap in r15 repaired. The package above was collected on
r15's build at 61ea6ad.
