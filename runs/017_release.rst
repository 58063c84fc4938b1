.. ===========================================================================
.. 017_release.rst : clean checkout rebuilt and signed off
.. ===========================================================================

==========================================
Run 017: release run from a clean checkout
==========================================

A fresh clone at commit ecd4241, with an empty build folder and an empty
home folder, ran ``make signoff``: both levels from RTL to GDS and their
views, the sign-off of each level, then the project's own checks. It took
59 minutes (02:27 to 03:26 UTC) with the thread count fixed at 4.

1 Reproduction
==============

The rebuilt files equal those of runs 015 and 016 byte for byte, as their
SHA-256 sums show:

==============================================  ==============
File                                            SHA-256 prefix
==============================================  ==============
``demod_channel/final.def``                     bf0d941c5134
``demod_channel/final.v``                       d262f0454891
``demod_channel/views/demod_channel_slow.lib``  3a11433a49f7
``pendant_demod/synth.v``                       a89003fe53eb
``pendant_demod/final.def``                     8419de56bd63
``pendant_demod/final.v``                       e5100506a49a
==============================================  ==============

2 Results
=========

Without ``--record`` the sign-off command compares its figures with those
recorded in ``runs/signoff.csv``, and the record check passed at both
levels::

    SIGNOFF PASS demod_channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS pendant_demod: 31 passed; not applicable: frozen, rebuilt, faults

The own checks on the rebuilt layouts all passed::

    check_floorplan: PASS                  (partition and top)
    check_scan_shift: PASS channel / top
    check_reset_x: PASS rtl / netlist
    shift  slow  scan_clk   4.304   0.438   13720
    flat_timing: PASS
    run_long_stops: PASS
    check_antenna: 31 rules, 0 violations
    check_antenna: PASS

Continuous integration (``.ci/run``) passed on the same commit before this
run, in 11 minutes.
