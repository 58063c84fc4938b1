.. ===========================================================================
.. integration.rst : notes for placing Pendant-DEMOD in the chip
.. ===========================================================================

===============================
Pendant-DEMOD integration notes
===============================

1 Block
=======

Pendant-DEMOD is a hard block of IHP SG13G2. It demodulates four ADC channels
and sends their phase on one 128-bit stream, with an AHB-Lite slave for
control. The top ``pendant_demod`` holds four copies of the hardened channel
partition ``demod_channel`` (``u_channel0`` to ``u_channel3``), each with five
SRAM macros ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. Signals use Metal1 to
Metal5, and the supply uses TopMetal1 and TopMetal2. The ports and registers
are specified in the Pendant-DEMOD interface specification, and the floorplan
in the Pendant-DEMOD design specification (section 5).

The outline is an L. The block's figures below are taken from the routed
layout of run 023.

=================== ========================================= ====================
Figure              Value                                     Size (um)
=================== ========================================= ====================
Bounding box        (0, 0) to (4,966.56, 2,778.30)            4,966.56 x 2,778.30
Notch               (2,483.04, 1,409.94) to the north-east    2,483.52 x 1,368.36
                    corner of the bounding box
Partition           ``demod_channel``, placed in R0           2,403.36 x 880.74
=================== ========================================= ====================

The notch is left free for the optical front-end controller. The block places
no cell, wire or pin inside it and blocks it for placement and routing on
every layer. No chip wiring may cross the L.

2 Pins
======

The pins lie on the west edge, on the two edges of the notch and on the south
edge, as listed below. Pins on the west edge and on the notch's west edge are
on Metal3, and pins on the south edges on Metal4.

============================ ================================================================ =============================
Side                         Pins                                                             Connects to
============================ ================================================================ =============================
West edge, from north        ``ch_clk{k}``, ``adc{k}_i``, ``adc{k}_q`` of channels 0, 1, 2    ADC pads
                             and 3 in that order
Notch, west edge, from south ``fe3_*`` and ``fe1_*`` at the foot of the edge, ``fe0_*``        front-end controller
                             further north
Notch, south edge, east end  ``fe2_*``                                                        front-end controller
South edge, west end         ``scan_clk``                                                     test control
South edge, east half        ``fab_clk`` at the west end, ``st_*``, ``ahb_*``, ``rst_n``,     stream sink, AHB-Lite bus,
                             ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``            clock, reset and test control
============================ ================================================================ =============================

Each channel's 25 west-edge pins form one group, and the groups do not
interleave. The pin positions are in the LEF and in the Pendant-DEMOD
design specification (section 5.2).

3 Supply
========

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins are
the horizontal TopMetal2 straps of its grid, 4 um wide, with ``VSS`` and
``VDD`` alternating 20 um apart from y = 13.78 um (``VSS``) and 33.78 um
(``VDD``). Below the notch the straps run across the whole width. Above it
they run from the west edge to the notch. The straps cross the partitions'
TopMetal1 supply pins and the top's TopMetal1 straps, and TopVia2 joins
them there.

TopMetal2 is the top metal of the stack, and the block uses it over the whole
L. The chip grid therefore joins the straps at their ends, on TopMetal2, along
the west edge, along the east edge below the notch and along the notch's west
edge. The specification allows a static drop of 3% per rail from these pins
to the cells, shared as 1.0% in the top level and 2.0% in the partitions. The
drop of the chip grid up to the block's pins is outside that share and belongs
to the chip budget.

4 Clocks and port timing
========================

The block has six clock inputs, all mutually asynchronous. Each of the five
functional clocks passes a test multiplexer at its port, and ``scan_clk``
replaces them all while ``test_mode`` is 1.

========================== ========= =======================================================
Clock                      Frequency Source
========================== ========= =======================================================
``ch_clk0`` to ``ch_clk3`` 100 MHz   forwarded by ADC k through a pad, may stop at any time
``fab_clk``                100 MHz   the fabric clock of the chip
``scan_clk``               25 MHz    the test controller of the chip, in scan shift only
========================== ========= =======================================================

The ADC samples must be valid 5.0 ns after the rising edge of ``ch_clk{k}``
and held 0.4 ns after it, both at the block's pins. The block absorbs its
clock insertion inside. The chip routes from the ADC pads to the west edge
must therefore keep each clock and its data matched, because any skew between
them is taken from the timing of the ADC and not from that of the block.

The budgets of all other ports are given in the interface specification
(section 2.2). They count from the mean arrival of the clock at the block's
registers, which lies up to 5.1 ns after the clock pin. The Liberty views
carry this insertion in their arcs. The front-end controller launches
``fe{k}_*`` on ``ch_clk{k}``, and the stream sink and the AHB-Lite master run
on a ``fab_clk`` tree balanced to the insertion of the block. The budgets
assume a driver no weaker than ``sg13g2_buf_4`` at each input and a load of
at most 10 fF at each output.

A channel clock may stop and restart at any time, but without runt pulses,
because each high and low phase must meet the minimum pulse widths that the
Liberty views state. The front-end controller needs each ``ch_clk{k}`` from
the same source as the block.

5 Reset and test pins
=====================

``rst_n`` is asynchronous and active low. It may be asserted at any time,
whether or not the clocks run, and resets the whole block. With
``test_mode`` at 0 it may be released at any time, and each domain releases
it through a synchronizer of its own. With ``test_mode`` at 1 it rises only
while ``scan_clk`` is stopped low: ``scan_clk`` stays low, with no rising
edge, from 20 ns before the rise of ``rst_n`` at its pin to 20 ns after it
(interface specification, section 8).
``test_mode`` and ``scan_en`` are static in each mode, with the values below.

========= ============= =========== =================================================================
Mode      ``test_mode`` ``scan_en`` Use
========= ============= =========== =================================================================
``func``  0             0           functional operation
``shift`` 1             1           scan shift on ``scan_clk`` at up to 25 MHz, ``rst_n`` held high,
                                    channel clocks may be idle
Capture   1             0           one ``scan_clk`` cycle between shifts, not timed in the hand-off
========= ============= =========== =================================================================

``test_mode`` must change only while ``rst_n`` is low and the clocks that
the five clock multiplexers select between (the four channel clocks,
``fab_clk`` and ``scan_clk``) are stopped, because the multiplexers are
plain cells and can cut a clock pulse short. ``scan_en`` is 1 only while
``test_mode`` is 1. On leaving test, ``rst_n`` is asserted before
``test_mode`` returns to 0, because the reset synchronizers hold whatever
the chains shifted into them until ``rst_n`` clears them, and it is
released after ``test_mode`` returns, so that the change falls inside the
reset. The hand-off SDC of each mode holds ``test_mode`` and ``scan_en`` at
the mode's values by case analysis.

While ``test_mode`` is 1, ``rst_n`` clears the registers directly, without
the synchronizers, so it stays high through shift and capture. The block has
13 scan chains, each within one clock domain, and chain n runs from
``scan_in[n]`` to ``scan_out[n]`` (design specification, section 10). The
chain lengths are in the scan report of the layout run. No test patterns are
part of the hand-off.

6 Software sequence
===================

The channels leave reset held, because the enable bits of ``CTRL`` reset to
0. Software brings the block up over AHB-Lite in the steps below.

=== =========================================================================
No. Step
=== =========================================================================
1   Wait until the fourth ``fab_clk`` cycle after ``rst_n`` rises. A transfer
    before then is answered OKAY and may be ignored.
2   Read ``ID`` (0x50444D32 from release 1.3, 0x50444D31 before).
3   Write ``CFGk`` for each channel that is used. A write while the channel
    is enabled gets an ERROR response and changes nothing.
4   Set the bits of the channels in ``CTRL``. A channel with a running clock
    accepts a marker within 64 of its clock cycles.
5   Check ``STATUS`` for clock present and trace running.
=== =========================================================================

A word that a channel drops because the sink broke the stream's rules sets
that channel's bit in ``DROP`` (from release 1.3). Software reads ``DROP``
and writes back the bits that it read as 1, which clears them and no later
drop. A channel reset leaves the bits as they are, so a loss before a restart
stays readable; only ``rst_n`` clears them.

To change the configuration of channel k, clear its bit in ``CTRL``, leave at
least two idle cycles, write ``CFGk`` and set the bit again. Clearing the bit cuts the running trace, and
its words that have not reached the stream's output register are dropped.

With all clocks at 10 ns, the clock-activity detector always reports a stop
of ``ch_clk{k}`` for 120 ns or more. The block then holds the channel in reset
by itself and releases it when the clock returns, with no write. A stop of
40 ns or less is never reported, and one in between may or may not be. The
40 ns figure holds for a stop that at least two rising edges separate from
the previous one. Two stops with a single edge between them can act as one
stop of their combined length. A stop
that is not reported pauses the running trace instead of resetting it, and
the channel ignores markers until that trace's 2,048 bins have passed.
Before any stop that may be shorter than 120 ns, software therefore clears bit
k of ``CTRL``, and it sets the bit again after the stop or while the clock is
still stopped. In both cases the channel accepts a marker within 64 of its
clock cycles, counted from the later of the write and the clock's first edge
back (interface specification, sections 6.3 and 6.4).

7 Hand-off views
================

``make handoff`` builds both levels from a clean checkout and collects the
views below under ``build/handoff``, one folder per level, with a SHA-256
manifest (``SHA256SUMS``) of all files. None of them is committed. Whether
the delivered database has passed sign-off is stated in the README, and its
figures are in the run records.

============== =============================================== ============================================== =======================
View           ``demod_channel``                               ``pendant_demod``                              Corners or modes
============== =============================================== ============================================== =======================
GDS            layout with its five SRAM macros                layout with the four partitions and their 20
                                                               SRAM macros merged
LEF            abstract of the partition                       abstract of the L: outline on the OVERLAP
                                                               layer, notch obstructed on every routing and
                                                               cut layer, signal pins, supply pins on
                                                               TopMetal2 only
Liberty        timing model, one session per corner, without   the same, timed on the top's extracted         ``slow_1p08V_125C``,
               port drivers, timed on the partition's          parasitics of each corner                      ``typ_1p20V_25C``,
               extracted parasitics of each corner                                                            ``fast_1p32V_m40C``
Netlist        final Verilog                                   final Verilog, with four ``demod_channel``
                                                               instances
SPEF           maximum RC at the slow corner, minimum RC at    the same, for the top level alone              ``slow_1p08V_125C``,
               the fast corner                                                                                ``fast_1p32V_m40C``
SDC            written from the final database, with the port  the same                                       ``func`` and ``shift``,
               budgets resolved to numbers                                                                    each at both SPEF
                                                                                                              corners
Simulation log                                                 the 40,000-cycle run of the routed netlists
                                                               with sixteen channel clock stops
============== =============================================== ============================================== =======================

Each file is named after its level and, where it has one, its mode and corner
(for example ``pendant_demod.func.slow_1p08V_125C.sdc``). The netlists
instantiate the SRAM macro five times in each partition, and chip LVS uses the
netlists of the cells and the macro from the kit.

The SPEF files are the sign-off's extraction with the header's date left
empty (``*DATE ""``), so that an unchanged layout gives an unchanged
checksum.

8 Chip-level timing
===================

The chip times the block either through the top's Liberty views or flat,
through both netlists and their SPEFs, with the partition's SPEF read once for
each of ``u_channel0`` to ``u_channel3``. Setup is checked at the slow corner
and hold at the fast one, with the views paired as below. Flat, the block's
SDC of the mode and corner gives its clocks, case analysis and exceptions.

====== ===================== ============================================== ==========================================
Check  Liberty views         Flat                                           SDC
====== ===================== ============================================== ==========================================
Setup  ``slow_1p08V_125C``   netlists, ``slow_1p08V_125C`` SPEFs, cells and ``func`` and ``shift`` of the slow corner
                             SRAMs at ``slow_1p08V_125C``
Hold   ``fast_1p32V_m40C``   netlists, ``fast_1p32V_m40C`` SPEFs, cells at  ``func`` and ``shift`` of the fast corner
                             ``fast_1p32V_m40C``, SRAMs at
                             ``fast_1p32V_m55C``
====== ===================== ============================================== ==========================================

The Liberty views model the ``func`` mode with ``scan_en`` left free, so that
both arms of the scan multiplexers are in their arcs. ``shift`` is therefore
timed flat at chip level. The SDC carries the 5% early and late derates of the
block's sign-off. The typical Liberty view serves power estimates and has no
SPEF in the hand-off.

9 Release 1.3
=============

Release 1.3 adds the ``DROP`` register and the new ``ID`` value by an ECO on
the routed top of release 1.2.2 (interface specification, section 7.4). The
partition, the top's outline, ports and pins, and every cell of release 1.2.2
keep their places. ``make handoff`` hands over the ECO'd top with the
unchanged partition, and its ``CONTENTS`` file says which each level is. An
integrator of release 1.2.2 replaces and keeps the files below.

============================== ====================================================
Files                          Release 1.3 against release 1.2.2
============================== ====================================================
``pendant_demod.gds``          replaced: 86 new cells and their wires
``pendant_demod.v``            replaced
``pendant_demod.*.lib``        replaced: the arcs of ``ahb_*`` change with the new
                               logic
``pendant_demod.*.spef``       replaced
``pendant_demod.func.*.sdc``   replaced: a maximum delay and a hold exception for
                               the new crossing (design specification, section 9)
``pendant_demod.shift.*.sdc``  replaced, since it is written from the new layout
``pendant_demod.lef``          kept: outline, pins and obstructions are unchanged
``demod_channel.*``            kept: every partition view is unchanged
``long_stops.log``             replaced: the run of the ECO'd netlist
============================== ====================================================

10 Limits of the hand-off
=========================

The power and the static IR drop of the top are estimates, because each
partition enters the top's analysis with the power of its Liberty view.
The SPEFs are the sign-off's scaling of the kit's one nominal extraction
model (capacitance times 1.12 at slow and 0.88 at fast). Read with each
level's SPEF on its own, the nets that cross a partition's edge were left
without parasitics in the project's flat timing, so a chip flow that times
the block flat must join the two levels' parasitics on those nets, as the
project's flat timing now does (run record "Channel-ordered top
floorplan"). The partition's Liberty views are timed on the sign-off's
parasitics of their corner, as the top's are. Every arc of the top's
Liberty is held to flat timing of the delivered layout within 10 ps or 2% of
the arc, whichever is larger. At the slow corner the largest difference is
10.1 ps, on the hold of ``ahb_hwdata``, where the view asks for more hold
than flat timing. It passes by the 2% limit only.
At the fast corner, which binds hold, every arc lies within 5.0 ps of flat
timing (run record "Release 1.3"). A Liberty pin carries the partition's clock input
as one lumped capacitance, where flat timing sees the resistance of the wire
from the pin to the partition's first clock buffer.
The fast corner uses the kit's SRAM view at -55 C, while the cells are at
-40 C. The capture cycle is not timed, and no chip-level placement of the
abstract with the front-end controller in the notch has been tried. The
abstract obstructs the notch on every layer, as the block's layout does, so a
chip flow that routes the front-end controller's pins must take the notch
from the OVERLAP outline and not from these obstructions.
