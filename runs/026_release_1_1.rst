.. ===========================================================================
.. 026_release_1_1.rst : release 1.1, the whole sequence on one commit
.. ===========================================================================

====================
Run 026: release 1.1
====================

Release 1.1 is commit 2cf56a9, tagged ``v1.1``. It holds release 1.0's
layout with the partition's timing views on the sign-off parasitics (run
025), and it is the first release whose whole sequence ran on the release
commit itself, from a clean clone with an empty ``build/``.

How the release was run
=======================

On a clean clone of 2cf56a9, with ``build/`` a link to an empty folder:

1. ``make signoff SIGNOFF_FLAGS=--release`` (23:06 to 00:31): both levels
   built from RTL, both sign-offs with the release bars, then every own
   check and failing input. Exit 0.
2. ``make handoff`` (00:32 to 00:39): every view and the manifest.
3. ``make check-top-liberty check-handoff-sdc`` and their failing inputs,
   ``make check-top-liberty-selftest check-handoff-sdc-selftest`` (to 00:43).
4. ``make drc-extra-top``, and the partition's deck with the kit's extra
   rules (``signoff run`` on a copy of ``signoff/demod_channel.toml`` with
   ``[decks] extra_rules = true``, ``--only drc``, in a folder of its own).

CI (``.ci/run``, a clean clone of 2cf56a9, an empty home folder) passed in
563 s while step 1 ran its own checks.

The build equals the development build of run 025: both levels'
``final.def``, the top's netlist and the partition's timing and layout
views are the same byte for byte. The layouts are release 1.0's (run 023).

Verdicts
========

::

    SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt

From the top's run::

    PASS  slack        45 of 45 items passed, 443 s
            note: timed by the project's Liberty views as given, not flat: demod_channel
    PASS  lvs          10 of 10 items passed, 707 s
            note: black boxes, not checked inside: demod_channel (passed in .../signoff/demod_channel/report.json)
    PASS  ir           2 of 2 items passed, 822 s
            note: static, with ideal supplies: VDD over its 176 pin shapes on TopMetal2; VSS over its 175 pin shapes on TopMetal2
    PASS  faults       2 of 2 items passed, 804 s
    PASS  record       16 of 16 items passed, 0 s

Figures
=======

==================================  =================  =================
Figure                              ``demod_channel``  ``pendant_demod``
==================================  =================  =================
Setup slack, worst (ns)             0.906              1.347
Hold slack, worst (ns)              0.075              0.034
Power at the workload (mW)          36.7               156.7
Static IR drop                      0.125%             0.088%
Die area (um²)                      2,116,735          13,798,594
Synthesized cells                   14,926             9,809
Timed endpoints                     9,440              22,881
==================================  =================  =================

Flat timing of the block (own check): ``func`` setup 0.759 ns at slow,
hold 0.034 ns at fast; ``shift`` setup 1.886 ns, hold 0.034 ns; insertion
2.871 to 3.365 ns for the channel clocks, 3.109 ns for ``fab_clk`` and
4.519 ns for ``scan_clk`` at slow, against 5.1 ns; reset recovery at
least 5.613 ns and removal at least 0.812 ns. These equal run 023's.

Own checks
==========

From step 1::

    check_floorplan: PASS                 (partition, top)
    check_scan_shift: PASS channel        check_scan_shift: PASS top
    check_reset_x: PASS rtl               check_reset_x: PASS netlist
    flat_timing: PASS
    run_long_stops: PASS
    check_antenna: PASS
    check_scan_shift fails on a cut chain, as it must
    check_reset_x fails on an unknown st_valid in reset, as it must
    flat_timing fails on a slow ch_clk1 port net, as it must
    run_long_stops fails on a clock loss that is never reported, as it must
    check_floorplan fails on a west edge out of channel order, as it must
    flat_timing fails on a slow reset net into u_channel1, as it must
    flat_timing fails on a net without parasitics, as it must
    verdict: demod_channel SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    verdict: pendant_demod SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt
    verdict: own checks pass

From step 3::

    slow: 600 arcs compared, 0 outside the limit
    fast: 600 arcs compared, 0 outside the limit
    check_top_liberty: PASS
    check_handoff_sdc: PASS
    check_top_liberty fails on a setup arc 0.5 ns too long, as it must
    check_handoff_sdc fails on an SDC that names a missing port, as it must

The top Liberty check's differences equal run 025's: up to 9.1 ps at slow
and 5.5 ps at fast on the ADC and front-end arcs, 6.5 and 4.0 ps on the
stream and AHB-Lite arcs.

DRC with the kit's extra rules
==============================

Both decks ran 862 KLayout rules and found 0 violations; density was not
checked. The top (``make drc-extra-top``, 1489 s)::

    PASS  drc          3 of 3 items passed, 1489 s
            note: black boxes, not checked inside: demod_channel (passed in build/signoff/demod_channel/report.json)
            note: density was not checked

The partition (597 s)::

    PASS  drc          3 of 3 items passed, 597 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked

The partition's run has no make target: its configuration copy adds a
``[decks]`` table, since ``signoff/demod_channel.toml`` has none.

Views handed over
=================

``build/handoff/SHA256SUMS`` lists 25 files; the first 16 hex digits of
each SHA-256::

    93e929d236bd347e  demod_channel/demod_channel.fast_1p32V_m40C.lib
    a3de124109f419d1  demod_channel/demod_channel.fast_1p32V_m40C.spef
    460e048fadfe610c  demod_channel/demod_channel.func.fast_1p32V_m40C.sdc
    ac0193b27268c97e  demod_channel/demod_channel.func.slow_1p08V_125C.sdc
    912228c8a84fb6f2  demod_channel/demod_channel.gds
    a75be8843e25ea32  demod_channel/demod_channel.lef
    43efb5642ea13ea1  demod_channel/demod_channel.shift.fast_1p32V_m40C.sdc
    c4e9b17874804854  demod_channel/demod_channel.shift.slow_1p08V_125C.sdc
    4cf965b2d168fd47  demod_channel/demod_channel.slow_1p08V_125C.lib
    67a1ae94c8654916  demod_channel/demod_channel.slow_1p08V_125C.spef
    ac089f3aee8b864d  demod_channel/demod_channel.typ_1p20V_25C.lib
    d262f045489169e9  demod_channel/demod_channel.v
    31404541107115ca  pendant_demod/pendant_demod.fast_1p32V_m40C.lib
    a21e468d5cd68f27  pendant_demod/pendant_demod.fast_1p32V_m40C.spef
    720ea9b0de9af469  pendant_demod/pendant_demod.func.fast_1p32V_m40C.sdc
    2439bd9ff4c266f7  pendant_demod/pendant_demod.func.slow_1p08V_125C.sdc
    bb219f221adda833  pendant_demod/pendant_demod.gds
    7b726e3d243c8a5c  pendant_demod/pendant_demod.lef
    45f492cddff7474b  pendant_demod/pendant_demod.long_stops.log
    490bd3c57d4eda04  pendant_demod/pendant_demod.shift.fast_1p32V_m40C.sdc
    717afdf48cd85290  pendant_demod/pendant_demod.shift.slow_1p08V_125C.sdc
    3f1530f41109682d  pendant_demod/pendant_demod.slow_1p08V_125C.lib
    00d4c4efc52bd5ec  pendant_demod/pendant_demod.slow_1p08V_125C.spef
    9a96d7b3c6a249d6  pendant_demod/pendant_demod.typ_1p20V_25C.lib
    0236a53988fcd85a  pendant_demod/pendant_demod.v

The SPEFs carry the date of their extraction and the GDS files the date of
their writing, so those hashes differ from one build to the next.

Not run
=======

- Density rules, at either level.
- Chip-level use of the views: no chip placement with the front-end
  controller in the notch, and no chip-level timing with the hand-off SDC
  and Liberty.
- The top's layout on the partition's timing views (open, run 025).
