.. ===========================================================================
.. 030_release_1_2_1_checks.rst : open checks of release 1.2.1 closed
.. ===========================================================================

===========================================
Run 030: open checks of release 1.2.1
===========================================

Run 029 left three measurements of release 1.2.1 undone and one finding of
the design review unjudged. They ran on the release build of a24f0e2 (a
clean clone, built from an empty folder in run 029). The tree stages also
lost the last option that only the current layout tool takes.

Extra DRC rules
===============

``make drc-extra-top`` ran the kit's deck with its extra rules on the top's
GDS. Its log and report read::

    PASS  drc          3 of 3 items passed, 1712 s
    deck: ran 862 KLayout rules; markers in .../signoff_drc_extra/drc
    drc_violations: 0

It found 0 violations. The partition's GDS is release 1.2's, which passed
the same rules with 0 violations (run 028).

Correlation
===========

``make correlation`` on the same build gave the table below (ps are the
flow's worst slack less sign-off's, then the mean and largest difference
over the 100 worst endpoints)::

    level    mode   check      flow  signoff  diff_ps  mean_ps   max_ps  ends
    channel  func   setup    1.1976   1.1802     17.4     19.7     68.2   100
    channel  func   hold     0.0624   0.0606      1.8      2.9     33.7   100
    channel  shift  setup    1.8722   1.9550    -82.8     25.0     87.1   100
    channel  shift  hold     0.0920   0.0890      3.0      7.0     34.6   100
    top      func   setup    1.6933   1.7186    -25.3     21.0    245.6   100
    top      func   hold     0.0978   0.0974      0.4      0.9      4.0   100
    top      shift  setup    3.7272   3.7176      9.6      4.8     25.0   100
    top      shift  hold     0.0978   0.0974      0.4      0.9      3.9    99

The partition's rows equal run 028's, as its layout does. The top's func
setup moved from -18.2 to -25.3 ps. Both sides end at the same register
(``u_registers.ahb_hrdata[6]``); the flow's slack stayed at 1.693 ns and
sign-off's rose from 1.711 to 1.719 ns with the select buffers of release
1.2.1. The cause of the 7 ps on this path was not traced. The flow reads
it as the worse of the two, so its repair is not misled into leaving a
miss. The aim of 20 ps is missed here and at the partition's shift setup
(run 027).

Coupling on channel 2's clock leg
=================================

Finding 31 of the design review asked whether coupling on the 2.6 mm leg
that carries ``ch_clk2`` to ``u_channel2`` could move its insertion. The
sign-off extraction keeps coupling capacitors of 0.1 fF and more (the
timer grounds them at a factor of 1) and grounds smaller ones. ``make
leg-coupling`` (new, run at c6a7181 with the release build's sign-off and
flat timing folders) sums the coupling on the leg's nets and times func at
both corners with the leg's coupling counted twice (Miller factor 2,
neighbours switching the other way) and not at all (factor 0)::

    net                                    total_pF   coupl_pF  share
    part_branch_u_channel2_net_1            0.03214    0.00000   0.0%
    part_branch_u_channel2_net_2            0.03450    0.00000   0.0%
    part_branch_u_channel2_net_3            0.03130    0.00000   0.0%
    part_branch_u_channel2_net_4            0.03386    0.00000   0.0%
    part_branch_u_channel2_net_5            0.04116    0.00004   0.1%
    part_branch_u_channel2_net_6            0.01743    0.00000   0.0%
    part_drive_u_channel24816               0.00435    0.00050  11.6%
    part_pad_u_channel24848                 0.00399    0.00027   6.7%
    all                                     0.19872    0.00081   0.4%

    corner  coupling   ch_clk2 min  ch_clk2 max  worst hold
    slow    x1        2.380 2.671              0.267
    slow    x2        2.383 2.674              0.267
    slow    x0        2.377 2.669              0.267
    fast    x1        1.022 1.220              0.061
    fast    x2        1.023 1.220              0.061
    fast    x0        1.021 1.220              0.061

The trunk runs on Metal3 with an inverter every 400 um. Along its 1.2 mm
between x = 1112 and 2309 um, the DEF shows about 300 um of other nets'
Metal3 two tracks away and 0.15 um on the next track; the rest of the leg
was not looked at in the DEF. Coupling moves channel 2's insertion by 3 ps
at most at slow and 1 ps at fast, and leaves every worst hold as it was.
Couplings under 0.1 fF, which the extraction grounds, are not in
these bounds. The finding is judged and needs no derate.

Tree stages
===========

The tree stages passed a bound on spent skew, an option that OpenROAD's
``clock_tree_synthesis`` lacks. They now pass ``cts_tool_options``, which
the layout tool's session hook fills from the settings' ``cts_max_skew``
(tools notes). Both levels were rebuilt from the floorplan in the
development build at d982a2c, and both ``final.def`` files equal release
1.2.1's byte for byte.

Not done
========

- No sign-off ran on d982a2c; its layouts are release 1.2.1's.
- The correlation gaps of the top's func setup (25 ps) and the partition's
  shift setup (83 ps) stay over the aim.
