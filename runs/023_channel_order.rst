.. ===========================================================================
.. 023_channel_order.rst : channel-ordered top floorplan and its closure
.. ===========================================================================

=======================================
Run 023: Channel-ordered top floorplan
=======================================

The requirements ask for the ADC data and channel clocks to enter the west
edge in channel order. Up to run 022 the west edge carried, from north to
south, channels 0, 1, 3 and 2: the arm held ``u_channel0`` to
``u_channel2`` and ``u_channel3`` stood under the notch, with its pins
entering level with the channel between ``u_channel1`` and ``u_channel2``.
The floorplan check called that order correct (``set order {0 1 3 2}``).

Fix (commit b99ad09): the arm holds ``u_channel0``, ``u_channel1`` and
``u_channel3`` from north to south and ``u_channel2`` stands under the
notch (``floorplan_arm`` and ``floorplan_corner``). Channel 2's pins enter
level with the channel between ``u_channel1`` and ``u_channel3``, which
runs straight east to ``u_channel2``'s west pins, and channel 3's pins stand
beside ``u_channel3``. The pin, front-end pin and clock multiplexer
placement find each channel's slot from those two settings. The clock tree
offsets, measured by slot in run 011, moved with their slots. The outline
and the partition did not change, and the partition was rebuilt byte for
byte equal (SHA-256 of its netlist, GDS, LEF and Liberty unchanged).

The floorplan check now finds the arm and the corner partition by position
and asserts the order 0, 1, 2, 3. On run 015's layout it fails::

    pass  arm and corner         arm from north u_channel0, u_channel1, u_channel2, corner u_channel3
    FAIL  pin sides              1 misplaced {channel 3 pins not south of channel 2}

and ``make check-floorplan-top-selftest`` shows the same failure on the new
layout with channels 2 and 3's pins exchanged by
``tests/faults/swap_channel_pins.py``.

Layout
======

The top was rebuilt from synthesis to GDS (about one minute in all).
Global routing ended without overflow::

    [INFO GRT-9038] Overflow of the first routes: 5844 tracks on 4284 gcell edges, 4284 edges short of tracks.
    Total          2094910        335494           16.01%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (2448.0, 892.8) (2476.8, 921.6) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest area is the vertical channel's mouth at the channel that now
carries channel 2's pins east. The detailed router and the ECO's router
ended with 0 violations, and the ECO inserted 3,612 hold buffers (3,549 in
run 015).

==========================================  =============  =============
Figure                                      Run 015        Run 023
==========================================  =============  =============
West-edge order, north to south             0, 1, 3, 2     0, 1, 2, 3
First-route overflow (tracks)               7,434          5,844
Final overflow                              0              0
Tightest global-route area                  106%           105%
Top sign-off setup slack (ns)               1.799          1.347
Top sign-off hold slack (ns)                0.043          0.034
Flat insertion, func, worst domain (ns)     3.105          3.280
Flat skew, func, worst domain (ns)          0.405          0.462
Flat insertion, shift (ns)                  4.304          4.513
Flat skew, shift (ns)                       0.438          0.462
Flat hold, shift at fast (ns)               0.013          0.034
Top power at the workload (mW)              161.2          161.7
Placed standard cells, top                                 21,700
==========================================  =============  =============

The flat figures in this table are from flat timing with the two levels'
SPEFs read apart, as in run 015. The stitched figures are in the section on
that finding below.

The top's worst setup path is now the AHB-Lite read path
(``ahb_haddr[4]`` to ``u_registers.ahb_hrdata[4]``, 1.347 ns), then
``adc2_i[0]`` into ``u_channel2`` (1.389 ns), which crosses the die. Both
keep more than a tenth of the period.

Sign-off of the top
===================

``signoff run signoff/pendant_demod.toml`` on this layout passed every check
but the record, which compared the figures with run 022's::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 1.3467, recorded as 1.7988 (within 0.2)
    SIGNOFF FAIL pendant_demod (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

The new figures are recorded in ``runs/signoff.csv`` (commit b99ad09). The
top's goals on the outline, new in the locked limits, passed (2 of 2). The
partition's power for the top's IR drop is now its current figure, 36.75 mW
(run 022; 37.99 mW from run 002 before).

Hold
====

The five worst hold paths at the fast corner, in the top's sign-off and in
flat timing, are the same in ``func`` and ``shift``, all inside the top::

    0.034  u_gather1.freq[1]            -> u_fifo1.g_entry[4].value[129]
    0.043  u_gather1.g_slot[0].value[2] -> u_fifo1.g_entry[4].value[2]
    0.046  u_gather1.g_slot[0].value[6] -> u_fifo1.g_entry[4].value[6]
    0.049  u_gather1.g_slot[3].value[14]-> u_fifo1.g_entry[4].value[62]
    0.049  u_gather1.g_slot[3].value[8] -> u_fifo1.g_entry[4].value[56]

No path across a partition's edge is among them. At the slow corner the
worst hold paths are the ADC inputs of ``u_channel1`` in ``func`` (0.295 ns)
and FIFO paths in ``shift`` (0.411 ns). The partition's own worst hold is
0.075 ns (unchanged).

Reset release through the partitions
====================================

The partition bounds ``rst_n`` without clock latency and drops its removal
check. Flat timing now times the path from each channel's reset
synchronizer through ``u_channelK/rst_n`` to the regional retiming flops,
which take it on their asynchronous clear, and fails on a negative slack or
a missing path (commit 52a4ff8). With the stitched parasitics below::

    func   slow  recovery       6.014    u_channel0/rst_n
    func   slow  removal        2.936    u_channel0/rst_n
    func   slow  recovery       6.952    u_channel1/rst_n
    func   slow  removal        2.089    u_channel1/rst_n
    func   slow  recovery       5.613    u_channel2/rst_n
    func   slow  removal        3.332    u_channel2/rst_n
    func   slow  recovery       6.663    u_channel3/rst_n
    func   slow  removal        2.375    u_channel3/rst_n
    func   fast  removal        0.984    u_channel0/rst_n
    func   fast  removal        0.812    u_channel1/rst_n
    func   fast  removal        1.157    u_channel2/rst_n
    func   fast  removal        0.875    u_channel3/rst_n

Its failing input (``make check-flat-reset-selftest``) multiplies the
capacitance of the top's net into ``u_channel1/rst_n`` by 20,000, and the
recovery into ``u_channel1`` fails.

Finding and fix: nets across a partition's edge had no parasitics in flat timing
================================================================================

The first failing input of the reset check slowed that same net by 20,000
times its capacitance, and nothing changed. A probe session that loads the
block as flat timing then did (both netlists, hierarchical link, the top's
SPEF and the partition's SPEF once per copy) reported::

    Found 214 unannotated drivers.
    Found 156 partially unannotated drivers.

Every net that crossed a partition's edge was timed with pin capacitance
alone, whichever SPEF was read first, so flat timing left out the top's
wires into and out of the partitions, among them the last clock net into
each partition's ``ch_clk`` pin. This had been so since flat timing was
first written. The sign-off of each level times these wires (the top with
its own SPEF and the partition's Liberty view), so no sign-off figure was
affected.

Fix: flat timing links the block flat and reads one SPEF, written per
session by ``scripts/stitch_spef.py`` from the top's SPEF and the
partition's SPEF once per copy. Each partition port net is merged into the
top net that reaches that copy's pin (316 pins joined, 79 per copy). Each
session parses the unannotated-driver report and fails if a driver with a
load lacks parasitics or any driver is partially annotated. The 54 drivers
left are loadless (34 unused block inputs and 20 unused leaf clock buffers
in the partition copies). Its failing input (``make
check-flat-parasitics-selftest``) drops the D_NET of one top net. The
exceptions on partition pins in the top's SDC are applied through the leaf
pins on the same nets.

=======================================  ============  ============
Flat timing on the run 023 layout        Two SPEFs     Stitched
=======================================  ============  ============
func setup at slow (ns)                  0.853         0.759
func hold at slow / fast (ns)            0.211 / 0.034 0.193 / 0.034
shift setup at slow (ns)                 2.456         1.886
shift hold at slow / fast (ns)           0.257 / 0.034 0.334 / 0.034
Insertion ch_clk0 to ch_clk3 (ns)        2.871 2.939   2.871 2.939
                                         3.241 3.280   3.338 3.365
Insertion fab_clk / scan_clk (ns)        3.105 / 4.513 3.109 / 4.519
Worst skew func / shift (ns)             0.462 / 0.462 0.390 / 0.396
=======================================  ============  ============

The skew falls because the earliest pins, the SRAM clock pins behind each
partition's clock input, now arrive later. Every figure stays within its
limit and flat timing passes.

Hand-off views
==============

``make handoff`` now builds, for each level, the GDS, the LEF (the top's an
abstract of the L with the notch obstructed on all 14 routing and cut
layers and the supply pins on TopMetal2), Liberty at three corners, the
netlist, SPEF at slow and fast, plain SDC of ``func`` and ``shift`` at slow
and fast, the 40,000-cycle run's log and a SHA-256 manifest (25 files). The
SPEFs are the sign-off's, because the kit's extraction rules hold one
nominal model and the project's own extraction cannot give a maximum and
minimum RC. The SDC are written one corner at a time, because the port
budgets count from the mean clock arrival of that corner.

``make check-handoff-sdc`` read each written SDC back with the final netlist
and the hand-off SPEF: no unfound object, no unconstrained endpoint, and the
same worst slack as the sign-off (largest difference 0.01 ps, the top's
``func`` setup). Its failing input (``st_ready`` renamed) fails on the
unfound port.

``make check-top-liberty`` compares the top's Liberty with flat timing at
slow and fast. With the stitched parasitics it fails::

    slow  adc0_i[0]        ch_clk0  setup     2.0114    2.1055     94.1  FAIL
    slow  adc0_i[0]        ch_clk0  hold     -1.0714   -1.1780   -106.6  FAIL
    slow: 600 arcs compared, 216 outside the limit
    fast: 600 arcs compared, 216 outside the limit
    check_top_liberty: FAIL 432 problems

The stream and AHB-Lite arcs agree within 10 ps. Every failing arc is on a
port that enters a partition (ADC and front-end ports), and the Liberty's
window lies about 90 to 110 ps earlier than flat timing's at slow and 37 to
44 ps at fast, for setup and hold alike. That is the sign of a capture clock
that the views place earlier than the flat layout does. A candidate cause is
the partition's Liberty view, whose clock insertion is written with an ideal
clock pin and does not follow the slew that the top drives into it; this
has not been confirmed. The Liberty's hold is the optimistic side, so the
integration notes state the difference. Flat timing of the same layout,
which has no such view, meets hold on every path (0.034 ns worst, inside
the top). With the two SPEFs read apart the check had failed on 404 arcs,
by up to 0.63 ns. Its failing input (a setup arc of ``ahb_hwrite`` 0.5 ns
too long) fails as planted.

Not run in this record
======================

The sign-off of the partition with the new goal, the release bars and the
top's deck with the kit's extra rules (started as ``make drc-extra-top``)
are reported in the release record.
