.. ===========================================================================
.. 022_faults.rst : planted faults in the sign-off, release sign-off
.. ===========================================================================

====================================================
Run 022: planted faults in the sign-off, release run
====================================================

The sign-off's faults check had had nothing to judge (not applicable in
runs 011 to 021). Commit a2547fc gives it five faults (``[[fault]]`` in
``signoff/demod_channel.toml`` and ``signoff/pendant_demod.toml``), each
planted in a copy of the project, each of which must turn a passing test or
own check into a failing one:

==============================  ==================================  ==========================
Fault                           Planted                             Must fail
==============================  ==================================  ==========================
``undithered_reference_unit``   ``tests/faults/                     ``scripts/check_dither.sh``
                                undithered_reference.patch``
``undithered_reference_bench``  the same patch                      the partition bench
``scan_chain_cut``              ``cut_scan_chain.py`` on the        ``check_scan_shift.sh``
                                routed partition netlist
``unknown_st_valid``            ``tests/faults/                     ``check_reset_x.sh rtl``
                                unknown_st_valid.patch``
``clock_loss_never_reported``   ``stick_clock_present.py`` on the   ``run_long_stops.sh``
                                routed top netlist
==============================  ==================================  ==========================

``signoff run ... --only faults`` on each level (``--out
build/faults_try_ch`` and ``build/faults_try_top``) passed 3 of 3 and 2 of
2 items first. Without its dither the partition bench failed 4 of its 15
items, for example::

    fail run/test=unwrap: BENCH FAIL channel 3 trace 2 (freq 3) bin 8: ph_data 14, expected 15

Then ``make signoff SIGNOFF_FLAGS=--release`` at commit a2547fc, 09:37 to
10:52 UTC, on the layouts of run 021 (those of run 015; nothing was
rebuilt)::

    PASS  faults       3 of 3 items passed, 352 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod_channel: 30 passed; not applicable: frozen, rebuilt, levels, goals
    PASS  faults       2 of 2 items passed, 730 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt

Every recorded figure equals ``runs/signoff.csv``, and the mutants left the
survivors of runs 018 to 021. The own checks and their failing inputs::

    check_floorplan: PASS                  (partition and top)
    SCAN SHIFT PASS 13 chains, 4872 cycles
    SCAN CAPTURE PASS 12 regional reset flops at 0 and at 1
    check_reset_x: PASS rtl / netlist
    shift  slow  scan_clk                 4.304     0.438   13720
    flat_timing: PASS
    run_long_stops: PASS (20,168 stream words, 0 errors)
    check_antenna: 31 rules, 0 violations
    check_scan_shift fails on a cut chain, as it must
    check_reset_x fails on an unknown st_valid in reset, as it must
    flat_timing fails on a slow ch_clk1 port net, as it must
    run_long_stops fails on a clock loss that is never reported, as it must

Not covered: the floorplan, antenna and flat timing checks' failing inputs
run as make targets (``make ci`` and ``make signoff``), not as planted
faults of the sign-off. ``frozen`` and ``rebuilt`` have nothing to judge:
no start database is frozen, and no built view is committed.
