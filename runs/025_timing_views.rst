.. ===========================================================================
.. 025_timing_views.rst : partition views on the sign-off parasitics
.. ===========================================================================

==================================================
Run 025: partition views on the sign-off parasitics
==================================================

Run 024 left the top Liberty check failing on the 432 arcs of the ADC and
front-end ports, with the cause not established. This run finds the cause
in the partition's Liberty views, times them on the sign-off parasitics,
and records what that did to a top built on them.

Baseline on a replaced machine
==============================

The machine was replaced before this run. A clean build of 04395e2 (the
release 1.0 layout) on it, then ``make signoff SIGNOFF_FLAGS=--release``
(20:51 to 21:54), gave::

    SIGNOFF PASS demod_channel: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt

Its own checks were stopped before they ended, to free the build folder,
and are not reported from that run. The tag ``v1.0`` was not in the new
checkout and was set again on 24722b7.

Cause
=====

The partition's Liberty views were written on the flow's own extraction,
in a session that had sourced the platform's wire values. Those set every
cut layer's resistance to a small estimate (Via1 to Via4 read 0.002 ohm
in the session after they were sourced), where the technology LEF and the
sign-off extraction give 20 ohm (Cont 22, TopVia1 4, TopVia2 2.2). The
views were also at nominal capacitance at every corner, where sign-off's
slow parasitics carry 1.12 times the nominal capacitance and its fast ones
0.88 times. On the partition's ``ch_clk`` net, which runs 640 um from the
pin to the first clock buffer, the flow's extraction gave 296 ohm and the
sign-off's 404 ohm. The partition's clock tree, about 1.2 ns deep at slow,
is where this counts: flat timing, on the sign-off parasitics, found the
partition's registers clocked later than the views said.

Scratch comparisons
===================

Each compared a top Liberty written from a set of partition views (on run
023's top layout and sign-off parasitics) with flat timing, by the top
Liberty check's own script, at slow and fast (600 arcs each):

==================================================== ============= =====================
Partition views                                      Arcs outside  Worst difference
==================================================== ============= =====================
flow extraction, as before (run 024's)               216 and 216   110 ps
flow extraction with the LEF's cut resistance, and   53 and 0      19 ps (slow)
capacitance times 1.12 at slow and 0.88 at fast
the sign-off's parasitics of each corner             0 and 0       9.1 ps (slow)
==================================================== ============= =====================

The flow's extraction with the LEF's cuts still had about 3% more
capacitance than sign-off's (171.1 against 166.4 pF over the partition's
nets at slow). What stays with the sign-off's parasitics is in the model:
on the path from ``adc1_i[0]`` at slow, the view placed the capture clock
7.6 ps later than flat timing, 4.6 ps of it in the top's clock driver,
which sees the partition's clock pin as one lumped capacitance where flat
timing sees the 404 ohm wire behind it.

``make channel`` therefore runs the sign-off command's parasitics check
alone on the partition's ``final.def`` (``build/signoff_rc``, about 20 s)
and writes each corner's Liberty on that corner's SPEF (commit f7d5f1a).

A top built on the new views
============================

With the new views as its macro views, the top was rebuilt. The tree
builder, which takes each partition's clock pin as a sink with the
latency of its view, built every tree about 1 ns longer (mean register
arrival after the tree step 4.08 to 4.14 ns, against 3.07 to 3.21 ns), and
the top's sign-off then failed::

    FAIL  slack        44 of 45 items passed, 516 s
            fail hold/shift/fast_1p32V_m40C: -0.050526 ns (at least 0),
            u_fifo1.g_entry[5].value[47]$_DFF_P_/Q to u_packer.st_data[47]$_DFF_P_/D;
            18 of 10792 endpoints miss, by 0.4476 ns in all

Flat timing failed with it, on the insertion limit of the shift mode and
on the same hold::

    shift  slow  scan_clk                 5.594     0.514   13720  u_fifo2.g_entry[0].value[39]$_DFF_P_/CLK  FAIL
    shift  fast  hold          -0.051                              FAIL

The tree step was then repeated in a scratch folder from the same
placement, once with each set of views (no other difference). The tree
builder's own report shows where the growth starts: ch_clk1's tree alone
came out deeper, the others within 0.13 ns of the old ones::

    old views  ch_clk1  Latency 1177.0 - 2577.1 ps, skew 1400.1 ps
    new views  ch_clk1  Latency 2562.8 - 3504.5 ps, skew 941.7 ps

and the project's balancing, which raises every tree to the latest mean
arrival, took the others up with it (insertion target 3.068 ns with the
old views, 3.918 ns with the new). The partition's clock insertion in the
views differs by 0.09 ns (``max_clock_tree_path`` 1.339 and 1.432 ns at
zero slew, slow) and its clock pin by 5 fF (69.2 and 74.5 fF), so the
builder's answer on ch_clk1 is far more sensitive to them than the change
itself. The top's clock offsets (``cts_latency_offsets``,
``cts_partition_lag``) were calibrated by flat timing on a top built with
the old views, so the partition now writes two sets (commit 6b7667f): timing views in
``views/``, on the sign-off parasitics, which the top's sign-off, its
hand-off Liberty and SDC read; and layout views in ``layout_views/``, on
the flow's own extraction as before, which the top's layout stages read.
The top then rebuilt equal to run 023's: every stage's summary, the final
setup report and the clock balance report are the same.

Calibrating the top's clock tree on the timing views, and mending the
flow's extraction, are open.

Results on run 023's layout with the timing views
=================================================

At 6b7667f, on the dev build (the layout of run 023, rebuilt equal), with
the timing views:

``signoff run signoff/pendant_demod.toml --release`` (22:24 to 22:58)::

    PASS  slack        45 of 45 items passed, 137 s
            note: timed by the project's Liberty views as given, not flat: demod_channel
    PASS  faults       2 of 2 items passed, 857 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pendant_demod: 32 passed; not applicable: frozen, rebuilt

Its figures equal run 023's: setup 1.347 ns, hold 0.034 ns (both at the
top's own registers, which the partition views do not reach), power
156.7 mW, IR drop 0.088%.

``make handoff`` built every view; ``make check-top-liberty`` then passed::

    slow  adc#_i           setup     48     0      -8.8      -5.7
    slow  adc#_i           hold      48     0       2.1       7.5
    slow  fe#_freq         setup      8     0      -9.1      -6.9
    slow  fe#_freq         hold       8     0       2.6       7.7
    fast  adc#_i           setup     48     0      -5.3      -3.0
    fast  fe#_freq         hold       8     0       2.5       5.5
    slow: 600 arcs compared, 0 outside the limit
    fast: 600 arcs compared, 0 outside the limit
    check_top_liberty: PASS

(columns: corner, port group, arc, arcs, outside the limit, least and
greatest difference of Liberty from flat timing in ps). The stream and
AHB-Lite arcs lie within 6.5 ps at slow and 4.0 ps at fast. The ADC and
front-end windows now lie later in the Liberty than in flat timing, where
they lay 37 to 110 ps earlier: the Liberty's setup there is optimistic and
its hold pessimistic, by up to 9.1 ps at slow and 5.5 ps at fast.

``make check-handoff-sdc`` passed, each level, mode and corner within
0.01 ps of the sign-off's slack.

Not run in this record: the partition's sign-off on the new views (its
own checks do not read them; it passed in the baseline above), the own
checks and the failing inputs of the view checks on this build. They run
in the next release record.
