.. ===========================================================================
.. specification.rst : design, floorplan and clocking of Pendant-DEMOD
.. ===========================================================================

==================================
Pendant-DEMOD design specification
==================================

1 Design
========

Pendant-DEMOD demodulates the phase of four fiber-sensing channels. Each
channel takes 12-bit I and Q samples from its ADC, one range bin per cycle of a
100 MHz clock of its own, in traces of 2,048 bins that hop between four probe
frequencies, and returns one 16-bit unwrapped phase per bin. The four phase
streams leave on one 128-bit valid/ready stream clocked by ``fab_clk``. Ports,
registers and arithmetic are given in the Pendant-DEMOD interface specification
and are not repeated here.

The block is built in IHP SG13G2 at two levels. The channel partition is
hardened once and placed four times under the top. The names below are fixed,
because the sign-off limits use them.

================= ================= ================================ =====================================
Level             Module            Instances                        Limits
================= ================= ================================ =====================================
Top               ``pendant_demod`` one                              ``signoff/pendant_demod.limits.toml``
Channel partition ``demod_channel`` ``u_channel0`` to ``u_channel3`` ``signoff/demod_channel.limits.toml``
================= ================= ================================ =====================================

Samples enter each partition on its west edge and pass the framer, the
reference store, the conjugate multiplier, the offset loop, the CORDIC and the
unwrap from west to east. At the top, a gather per channel packs eight phases
into one word in the channel clock, a dual-clock FIFO per channel carries the
word into ``fab_clk``, and the packer sends the words round-robin onto the
stream.

The CORDIC depth ``CORDIC_STAGES`` moves the size of the partition more than
any other choice. The first synthesis gave 13,600 cells at 11 stages, 14,500 at
14, 14,800 at 15 and 14,800 at 16, all below the 18,000-cell estimate. The
depth is set to 15 (interface specification, section 3.3). A sixteenth stage
would be nearer the estimate by 14 cells, but its angle term rounds to zero, so
it would only add a cycle of latency. The depth is never changed to pad or
trim the logic.

2 Clocks, modes and corners
===========================

All clocks are mutually asynchronous. They are listed below by the names of the
top's ports.

========================== ====== ========== =================================================
Clock                      Period Enters     Clocks
========================== ====== ========== =================================================
``ch_clk0`` to ``ch_clk3`` 10 ns  west edge  partition k, and at the top channel k's reset
                                             synchronizer, divider, gather and FIFO write side
``fab_clk``                10 ns  south edge AHB-Lite slave, registers, FIFO read sides,
                                             packer, detector sampling
``scan_clk``               40 ns  south edge all registers, in mode ``shift`` only
========================== ====== ========== =================================================

Any set of channel clocks may stop at any time. The channel clocks may run up
to 1% faster or slower than ``fab_clk``. Inside a partition the clock port is ``ch_clk``,
constrained at 10 ns in ``func`` and 40 ns in ``shift``. The two timed modes
are fixed by case analysis on the test pins.

========= ============= =========== ============================ ============================
Mode      ``test_mode`` ``scan_en`` Clock at each domain root    Uncertainty (setup, hold)
========= ============= =========== ============================ ============================
``func``  0             0           the domain's own clock       0.3 ns, 0.05 ns
``shift`` 1             1           ``scan_clk``, through a mux  1.2 ns, 0.05 ns
========= ============= =========== ============================ ============================

The corners and their checks are listed below. Cell and net delays carry 5%
derates, early and late. Parasitics are extracted with maximum RC at the slow
corner and minimum RC at the fast one.

=================== =================== ===============================================
Corner              Macro view          Checks
=================== =================== ===============================================
``slow_1p08V_125C`` ``slow_1p08V_125C`` setup, hold, recovery, removal, insertion, skew
``fast_1p32V_m40C`` ``fast_1p32V_m55C`` hold, removal
``typ_1p20V_25C``   ``typ_1p20V_25C``   power, static IR drop, clock slew
=================== =================== ===============================================

The kit characterizes the fast view of the macro at -55 C, not at the cells'
-40 C, and the fast corner uses that view as it is.

3 Channel partition
===================

3.1 Pipeline
------------

The pipeline of the partition is listed below in data order. Each stage ends in
a register. The interface specification leaves the latency open (section 3.6),
and the cycle counts are those of the RTL at 15 CORDIC stages.

==================== ======================== ============================================= ========
Unit                 Module                   Function                                      Cycles
==================== ======================== ============================================= ========
Input                ``channel_input``        registers samples, marker and frequency       1
Alignment            ``slot_align``           delays marker, frequency and samples by 0 or  1 or 2
                                              1 cycle
Framer               ``channel_framer``       bin counter, trace state, tags, counts        1
Reference store      ``reference_store``      four reference macros, read by pair, select   2
Reference update     ``reference_update``     slow average, written back by pair            (1)
Conjugate multiplier ``conjugate_multiplier`` sample times the conjugate reference          2
Offset loop          ``offset_loop``          rotation, error, filter, accumulator, lookup  2
CORDIC               ``cordic_vectoring``     pre-rotation and ``CORDIC_STAGES`` stages     16
Unwrap               ``phase_unwrap``         phase macro read, difference, write back      1
Output               ``channel_output``       ``ph_*`` registers                            1
==================== ======================== ============================================= ========

The reference update runs beside the main path, and the phase macro is read
three cycles ahead of the angle and written two cycles after it. A sample reaches ``ph_data``
28 cycles after its pin, or 29 in a trace that the alignment stage delays. Each
stage holds at most about 6 ns of logic at the slow corner, and the rest of the
period covers uncertainty, derates, register overhead and scan multiplexers. A
16 by 12 bit multiply takes two stages, and a CORDIC stage holds one 20-bit
addition.

3.2 Offset loop
---------------

The error of bin n corrects the rotation of bin n+6 and of no earlier bin
(interface specification, section 3.4). The six cycles of the loop are allotted
as follows.

================================= ======
Step                              Cycles
================================= ======
Rotator multiply                  2
Error detection and loop filter   1
Phase accumulator                 1
Sine and cosine lookup            1
Rotation register                 1
Total                             6
================================= ======

Because the loop has no spare cycle, the rotator multiply, the filter and the
lookup are the critical paths of the partition. A register added in the loop
would change the function and cannot be used to meet timing.

3.3 Memories and slot scheme
----------------------------

Each partition holds five single-port macros
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` behind the wrapper ``sram_1024x64``, one
reference macro per frequency (``u_ref0`` to ``u_ref3``) and one phase macro
(``u_phase``). A word holds bins 2j and 2j+1 at address j. A reference word
holds I in bits 15:0 and Q in bits 31:16 for the even bin, and the same in bits
63:32 for the odd bin. A phase word holds U of the even bin in bits 31:0 and U
of the odd bin in bits 63:32.

Each macro alternates a read slot and a write slot on a free-running toggle. A
pair of bins is read in a read slot and written back in a write slot at a fixed
latency. One read and one write per pair use the single port fully. The toggle
does not follow the bin counter. It leaves reset with the channel's registers,
which fixes each trace's delay (interface specification, section 3.5). When a
marker falls on the wrong parity, the alignment stage delays the marker, its
frequency index and all samples of the trace by one cycle. The framer's test for a running trace sees the delayed
marker, and traces that arrive 2,048 cycles apart stay back to back. The phase
macro is accessed in the unwrap stage, whose distance from the framer depends
on ``CORDIC_STAGES``. Its slot is the toggle combined with the parity of that
distance, which keeps reads in read slots at all accepted depths. The wrapper
asserts in all simulations that each access falls in its slot.

Each access carries the frequency index and primed flag of its trace. In each
slot, ``A_MEN`` of a macro follows the access in that slot, the read request
from the framer or the write request from the delayed write-back. After a hop
the macro of the old frequency therefore takes the last write-backs of the old
trace, up to bin 2047, while the new macro is read. A macro with no access in a
slot has ``A_MEN`` low, and the wrapper holds it low while ``scan_en`` is 1.

The clock-to-output of the macro is 7.35 ns at the slow corner (IHP SG13G2 SRAM
datasheet, RM_IHPSG13_1P_1024x64_c2_bm_bist, Timing Characteristics). With
derate and uncertainty, 10 - 7.35 x 1.05 - 0.3 = 1.98 ns remain for the wire,
the setup of the capturing register and skew. ``A_DOUT`` therefore goes
straight into a register beside the macro, the 4:1 select follows that
register, and the macro's clock must not arrive later than the register's. The
hold times of the data and mask inputs reach about 1 ns at the slow corner, and
hold into the macros is repaired at both corners.

3.4 Primed flags
----------------

The macros are not cleared. Their contents are unknown after power-up and stale
after a channel reset. The primed flags and the tags of each trace follow the
interface specification (sections 3.2 and 3.3). While ``ref_ok`` is 0, a
multiplexer after the ``A_DOUT`` register selects the scaled sample, which
keeps an unknown word out even in four-state simulation. The loop term is then
0, and the offset loop holds. While ``phase_ok`` is 0, the unwrap stores the
wrapped phase as the unwrapped one and ignores the stored word. A restarted
channel needs no clearing pass and accepts a marker as soon as its reset ends.

3.5 Reset regions
-----------------

The channel reset enters on ``rst_n`` from the top's synchronizer. The
partition registers it once more in three regions, each with one
``reset_region`` flop (asynchronous clear, D tied high): ``u_reset_west``
(input to conjugate multiplier), ``u_reset_middle`` (offset loop) and
``u_reset_east`` (CORDIC, unwrap, output). The synchronizer at the top then has
a full cycle to reach three flops, and each region's tree has a full cycle to
reach its part of about 5,000 flops, around macro rows that block Metal1 to
Metal4. Assertion stays asynchronous through both. While ``test_mode`` is 1,
the regional reset is ``rst_n`` itself, through a multiplexer after the flop of
the region. The partition has a ``test_mode`` port for this: selected by
``scan_en``, the multiplexer would pass the region flop's scanned-in value in
the capture cycle, and a 0 there would clear the region before the capture
edge. Control registers (valid bits, tags, counters, state, slot toggle, θ,
primed flags) have an asynchronous clear. Datapath registers that a valid bit
qualifies have none.

4 Top level
===========

4.1 Units
---------

The top holds the units below.

======================= ======================= ================================ ==========================================
Unit                    Module                  Instances                        Function
======================= ======================= ================================ ==========================================
AHB-Lite slave          ``ahb_registers``       ``u_registers``                  registers of interface section 7
Clock and reset control ``clock_reset_control`` ``u_clock_reset``                activity detectors, reset synchronizers
Clock multiplexers      ``clock_mux``           ``u_clock_mux_ch0`` to ``_ch3``, test clock at each domain root
                                                ``u_clock_mux_fab``
Gather                  ``channel_gather``      ``u_gather0`` to ``u_gather3``   eight phases, frequency, first and last
                                                                                 into one 132-bit word
Dual-clock FIFO         ``async_fifo``          ``u_fifo0`` to ``u_fifo3``       eight words, Gray pointers, gated storage
Packer                  ``stream_packer``       ``u_packer``                     round-robin onto ``st_*``, output register
======================= ======================= ================================ ==========================================

The word is 132 bits because frequency index, first and last travel with the
eight phases. ``st_chan`` is not stored, since it follows from the FIFO that
the packer reads. A ``CFGk`` register changes only while channel k is held in
reset (interface specification, section 7.3), and ``cfg_*`` therefore reach the
partition without a synchronizer. The marker counts cross into ``fab_clk`` as
Gray codes through ``sync_bits``, and ``sts_running`` through ``sync_bits``.

4.2 Stream load and FIFO depth
------------------------------

A channel writes one word every 8 of its cycles and never faster, because
accepted traces start at least 2,048 cycles apart. The four channels offer at
most 4 x 1.01 / 8 = 0.505 words per ``fab_clk`` cycle, which is 6.4 Gb/s of
phase on a 12.8 Gb/s stream with all clocks at 10 ns.

The sink keeps ``st_ready`` low for at most 6 consecutive cycles, and high in
at least 10 of any 16 cycles (interface specification, section 5.3). The second
rule guarantees 0.625 transfers per cycle against the 0.505 offered, so the
backlog stays bounded. The first rule alone bounds nothing, since 6 cycles low
and 1 high, repeated, keep to it and pass one word in seven cycles. The second
rule also makes the 10 cycles after a 6-cycle low interval high.

A FIFO entry stays taken, as the write side sees it, from its write until the
read pointer that frees it has crossed back. Gray pointers take 2 to 3 cycles
to cross each way. The worst case is summed below.

========================================================= ======
Step                                                      Cycles
========================================================= ======
Write pointer crosses into ``fab_clk``                    3
``st_ready`` low                                          6
One word of each of the three other channels goes first   3
The word is loaded into the output register               1
Read pointer crosses back into the channel clock          3
Total                                                     16
========================================================= ======

A pointer register on each side adds one cycle each way, 18 in all. In 18
``fab_clk`` cycles a channel 1% fast writes at most two more words, so the
write side never sees more than 3 entries taken. Depth 4 meets both rules with
one spare entry, which a single stall of 8 cycles beyond the rules uses up.
Depth 8, which the interface specification fixes, leaves five spare entries and
absorbs a single stall of about 40 cycles beyond the rules. It costs
4 x 4 x 132 = 2,112 storage flops more than depth 4. The pointers are 4-bit
Gray codes.

4.3 Clock-activity detector
---------------------------

Each channel clock drives a divider whose output changes every second channel
cycle. Each of its levels lasts at least 19.8 ns, about two ``fab_clk``
periods. Only ``rst_n`` clears the divider, through a ``reset_sync`` of its own
in the channel clock. The channel reset must not clear it, because the changes
of the divider are the condition for releasing that reset. A two-stage
``sync_bits`` brings the divider into ``fab_clk``, where a register detects its
changes. Since each level spans two samples, one sample lies clear of the
edges, and no change is lost even with both clocks at 10 ns and in phase. A
divider at the clock rate could be read there as a constant.

With the channel clock running, a change is observed at least every 4
``fab_clk`` cycles (2 cycles between changes within 1%, one of sampling, one of
a late resolution in the first stage). The detector reports the clock lost
after 8 cycles without a change, a margin of 4 cycles, and thus within about
11 cycles of the last change. It reports the clock present after two changes,
because the first change after a stop may be the last one from before it.

From the first edge of a returning channel clock, with the channel enabled, the
channel accepts a marker within the cycles below. The interface specification
allows 64 (section 6.4). Channel and ``fab_clk`` cycles are both taken as
10 ns.

========================================================= ======
Step                                                      Cycles
========================================================= ======
Two changes of the divider                                4
Synchronizer and change detection in ``fab_clk``          3
Reset request register                                    1
Release through the channel's ``reset_sync``              3
Regional reset flop in the partition                      1
Marker through input, alignment and framer                3
Total                                                     15
========================================================= ======

Setting an enable bit with the clock running takes the register write and the
last four steps, about 9 cycles.

4.4 Resets
----------

Each reset is asserted asynchronously and released through a ``reset_sync`` in
the clock of the logic it releases, as listed below.

===================== ================================ ============= =========================================
Reset                 Request                          Released in   Reaches
===================== ================================ ============= =========================================
``fab_clk`` domain    ``rst_n`` low                    ``fab_clk``   AHB-Lite slave, registers, packer,
                                                                      detector sampling
Channel k             ``rst_n`` low, ``CTRL`` bit k    ``ch_clk{k}`` partition k, gather k, FIFO k write side
                      clear, or clock k lost
FIFO k read side      the same request                 ``fab_clk``   FIFO k read pointer, held empty
Divider k             ``rst_n`` low                    ``ch_clk{k}`` channel k's detector divider
===================== ================================ ============= =========================================

The enable and detector terms of a channel meet in one ``fab_clk`` register,
which ``rst_n`` sets asynchronously through the ``fab_clk`` reset. The clear of
the channel synchronizer then sees no glitch when both terms change in the same
cycle.

A reset of channel k alone, by its enable bit or by a lost clock, acts as the
interface specification states (section 6.2). The other channels and the stream
continue, and a word of channel k already in the output register is delivered.
The ``fab_clk`` domain and the dividers are reset only by ``rst_n``, which
resets all domains. No port takes a transfer while the logic behind it is in
reset: a held channel accepts no marker, its empty FIFO offers no word, and the
AHB-Lite slave acts on no transfer before its reset ends (section 6.1).

4.5 Dropped-word flags
----------------------

Release 1.3 adds the ``DROP`` register (interface specification, section 7.4)
by an ECO on the routed top. Each channel's side of the flag lies in its FIFO's
write domain, and the flag itself in ``fab_clk``.

============================ ============= ===================================== ===========================
Register                     Clock         Next value                            Cleared by
============================ ============= ===================================== ===========================
``u_fifo{k}.drop``           ``ch_clk{k}`` word offered while the FIFO is full   channel k reset
``u_fifo{k}.wr_drop_toggle`` ``ch_clk{k}`` inverted when ``drop`` is 1           ``rst_n``, through the
                                                                                 divider k ``reset_sync``
``u_drop_sync`` (2 stages)   ``fab_clk``   the four toggles                      ``fab_clk`` domain reset
``drop_seen``                ``fab_clk``   last synchronized toggles             ``fab_clk`` domain reset
``drop_flags``               ``fab_clk``   set on a change of a synchronized     ``fab_clk`` domain reset
                                           toggle, cleared by a write of 1
``write_drop``               ``fab_clk``   data phase of a ``DROP`` write        ``fab_clk`` domain reset
============================ ============= ===================================== ===========================

The toggle, its synchronizer and the detecting copy are cleared by the chip
reset alone, so a channel reset neither sets nor clears a flag. The toggle
uses the reset of channel k's detector divider, which already follows
``rst_n`` alone in ``ch_clk{k}`` (section 4.4). It is released while channel k
is still held, since ``CTRL`` is 0 after the chip reset, so ``drop`` is 0 and
the toggle holds at its release.

The term that feeds the toggle is a register, never the Gray-pointer compare
itself. When a channel reset asserts, the write pointer, the synchronized read
pointer and ``word_valid`` clear at slightly different instants, and the
combinational ``full`` can read 1 for a moment while ``word_valid`` is still 1.
A flop that the channel reset does not clear could capture that as a drop.
``drop`` is cleared by the channel reset itself, so the reset's assertion can
only lower it, and the toggle never sees a drop that did not happen. A reset
that asserts close to a channel clock edge can clear ``drop`` inside the
toggle's setup window, and the toggle can then go metastable. It resolves
within the channel cycle to its old or its new value, which the interface
specification allows for a drop at the assertion of a channel reset, and the
synchronizer into ``fab_clk`` takes the resolved value. The channel reset
asserts at the ``fab_clk`` edge that sets the hold request, about a
nanosecond before ``drop`` clears.

A toggle, unlike a four-phase handshake, needs no acknowledge. A drop that
comes while an earlier one is still crossing, or just after firmware has
cleared the flag, inverts the toggle again and is seen as one more change.

The drop edge is the channel clock edge at which a word meets the full FIFO.
The partition sets ``ph_valid`` of a bin at the 27th channel edge after the
edge that samples it at the ports (the 28th in a trace that the alignment
stage delays). The gather's word register takes the word at the next edge,
and the FIFO meets it at the edge after that, the drop edge, where ``drop``
is set: the 29th after the sample of the word's last bin (the 30th). These counts were measured on
the patched RTL in simulation. The toggle inverts at the edge after it, the toggle edge. The set
latency is derived below at the worst offset, with the channel clock 1% fast
(9.9 ns) against ``fab_clk`` at 10 ns, counted in ``fab_clk`` rising edges.

========================================================= ======
Step                                                      Edges
========================================================= ======
From the drop edge to the toggle edge, one channel cycle  1
of 9.9 ns, which holds at most one ``fab_clk`` edge
A toggle change just before a ``fab_clk`` edge may        1
resolve one cycle late in the first stage
First and second synchronizer stage                       2
``drop_flags`` takes the change                           1
Total                                                     5
========================================================= ======

The earliest set is at the third ``fab_clk`` edge after the toggle edge, and
the latest at the fourth, so the third to the fifth after the drop edge.

The gather offers at most one word every 8 channel cycles (section 4.2), so
drops come at least 79.2 ns apart, and each value of a toggle lasts at least
that long. The synchronizer needs three ``fab_clk`` edges, 30 ns, to take a
value, so no change is lost, and two drops cannot cancel before they are seen.
The read data register takes ``drop_flags`` with the current cycle's set and
clear applied, at the edge that ends the address phase, so a read returns the
value at the start of its data phase as the interface specification requires.
The synchronizer is a ``sync_bits`` instance, as at every other crossing.

The 25 new registers are out of the scan chains (section 10).

4.6 Test-mode bypass
--------------------

With ``test_mode`` at 1, each asynchronous clear of the top comes from
``rst_n`` through the multiplexer after the last stage of its ``reset_sync``:
the channel resets, the FIFO read-side clears, the ``fab_clk`` reset and the
divider resets. The enable and detector terms are masked, and in the partitions
the regional reset follows ``rst_n`` while ``test_mode`` is 1. Neither scan
shift nor a capture cycle therefore clears a register while ``rst_n`` is
high. The release of ``rst_n`` through these paths is timed against no
clock, so in test mode it comes only while ``scan_clk`` is stopped
(interface specification, section 8). Clock gates are open while
``scan_en`` is 1, and ``A_MEN`` of all macros is low.

5 Floorplan
===========

5.1 Partition
-------------

The macro is 784.48 by 336.46 um, with all signal pins on one long edge and its
supply pins upright on Metal4. The partition holds two macro rows against its
north and south edges, with the pins facing the logic between them.

=================================== =========== =========== =========
Macros, west to east                Row         Orientation Pins face
=================================== =========== =========== =========
``u_ref0``, ``u_ref1``, ``u_phase`` north       R0          south
``u_ref2``, ``u_ref3``              south, west MX          north
=================================== =========== =========== =========

Three macros side by side, with gaps of g = 15.36 um between them, set the core
width W = 3 x 784.48 + 2 x 15.36 = 2,384 um, and the die margins bring the
partition to about 2,400 um. The logic fills the band between the rows and the
pocket east of the south row, under ``u_phase``. Rows stop h = 40 um short of a
macro's pin edge, which leaves the pins room to escape, and s = 15.36 um short
of its other edges. With macro width w = 784.48 um and height m = 336.46 um,
the pocket's free area is P = (W - 2w - g - s) m. For N cells of mean area a at
the utilization u = 0.53 of the core less macros and halos, the band and the
core height are::

    band   = (N * a / u - P) / W + 2 * h
    height = band + 2 * m

The planning figures N = 18,000 and a = 30 um² (scan flops included) give
P = 784 x 336 = 264,000 um², a band of 397 um and a core height of 1,070 um.
The first estimate of 1,040 um left out the pin halos. Each 1,000 cells more
add a / (u W) x 1,000 = 24 um of height. The floorplan computes the outline
from the cell area of the synthesized netlist, scaled by 1.25 for the scan
flops, port buffers, clock tree and repair that layout adds (calibrated on the
routed partition), and the band is never made narrower than 150 um. The first
synthesis gave 14,953 cells of 223,413 um², 15 um² each on average and half the
planning figure, so the band is 193 um and the partition is 2,403.36 by
880.74 um. The floorplan check measured the routed partition at 52.2% of its
rows in run 015 (run record *The scan clock's flat skew closed in shift*).

Data flows from west to east, and the logic is placed in that order: input and
framer at the west end of the band, the reference logic and the multiplier in
its west half beside the reference macros, the offset loop in the middle, and
the CORDIC, the unwrap and the outputs in the east half and the pocket beside
``u_phase``. The pins are placed by edge as follows.

============================ ===================================================== =====
Edge                         Pins                                                  Count
============================ ===================================================== =====
West, at band height         ``ch_clk``, ``adc_i``, ``adc_q``                      25
East, at band height         ``fe_marker``, ``fe_freq``                            3
South, east of the south row ``rst_n``, ``ph_*``, ``cfg_*``, ``sts_*``, ``scan_*`` 50
============================ ===================================================== =====

Signals route on Metal1 to Metal5, and TopMetal1 carries only the supply.

5.2 Top
-------

The outline of the top is an L. The die is its bounding box, and its
north-east quarter, the notch, is a placement and routing blockage on every
layer, where the optical front-end controller sits beside its pads. Three
partitions stand one above the other in the west arm, and the fourth stands
under the notch, over the top logic. With the width Wp and the height Hp of
the partition's LEF, the die is::

    width  = strip + Wp + channel + Wp + 2 x channel
    height = channel + 3 x Hp + 2 x channel + north edge

The strip and the channels are 40 um and the north edge is 20 um. Partition
corners snap to the site width in x and to the row height in y, and the snap
does not widen a channel between partitions. For the 2,403.36 by
880.74 um partition, the routed layout of run 023 gives::

    width  = 39.84 + 2,403.36 + 39.84 + 2,403.36 + 80.16 = 4,966.56 um
    height = 37.80 + 3 x 880.74 + 2 x 37.80 + 22.68 = 2,778.30 um

Each um of partition height adds 3 um to the die. The regions of that layout
are listed below, in um from the south-west corner of the die. All partitions
are placed in R0.

================ ==================== ==================== =====================================================
Region           x (um)               y (um)               Content
================ ==================== ==================== =====================================================
West strip       0 to 39.84           0 to 2,778.30        ADC and clock port buffers, ``u_clock_mux_ch0`` to
                                                           ``_ch3``, ``scan_clk`` trunk north
``u_channel0``   39.84 to 2,443.20    1,874.88 to 2,755.62 arm, north
Channel          39.84 to 2,443.20    1,837.08 to 1,874.88 outputs of ``u_channel0``
``u_channel1``   39.84 to 2,443.20    956.34 to 1,837.08   arm, middle
Channel          39.84 to 2,443.20    918.54 to 956.34     outputs of ``u_channel1``, ``ch_clk2`` and ADC 2
                                                           east to ``u_channel2``
``u_channel3``   39.84 to 2,443.20    37.80 to 918.54      arm, south
South channel    39.84 to 2,443.20    0 to 37.80           outputs of ``u_channel3``, ``scan_clk`` trunk east
                                                           to ``u_clock_mux_fab``
Vertical channel 2,443.20 to 2,483.04 0 to 2,778.30        routes between the arm, the notch, ``u_channel2``
                                                           and the top logic, no cells below y = 918.54
``u_channel2``   2,483.04 to 4,886.40 529.20 to 1,409.94   its north edge on the notch's south edge
East gap         4,886.40 to 4,966.56 529.20 to 1,409.94   front-end routes of channel 2
Top logic        2,483.04 to 4,966.56 0 to 529.20          top units and ``u_clock_mux_fab``, above the south
                                                           pins
Notch            2,483.04 to 4,966.56 1,409.94 to 2,778.30 blockage for the front-end controller
================ ==================== ==================== =====================================================

The first layouts held ``u_channel0`` to ``u_channel2`` in the arm and
``u_channel3`` under the notch. The plan brought channel 3's clock and samples
in at the south end of the west edge, east along the south channel and north
through the vertical channel. At full size the outputs of the two northern
partitions already fill the vertical channel (its two vertical layers give
about 166 tracks), and with channel 3's 25 nets added, 164 nets crossed one of
its rows and global routing overflowed. Channel 3's pins were then moved up
to the channel between the second and third partitions of the arm, which runs
straight east to the west pins of the partition under the notch at the same
height. The west edge then ran 0, 1, 3, 2, against the required channel
order. The slots were therefore reassigned: ``u_channel3`` stands at the foot
of the arm and ``u_channel2`` under the notch, where it takes the level route.
Each slot kept its routes and its multiplexer site. The floorplan and pin
scripts take the slots from the settings ``floorplan_arm`` and
``floorplan_corner``.

The top logic region is 2,483.52 by 529.20 um, 1.31 mm². The 10,000
estimated cells at 30 um² fill 23% of it, which leaves room for the FIFO
storage and for the buffers of long routes. The pins of the top are placed by
edge as follows. Pins on the west edge and on the notch's west edge are on
Metal3, and those on the south edges on Metal4.

============================= ============================================================ =====
Edge                          Pins                                                         Count
============================= ============================================================ =====
West, from north              ``ch_clk{k}``, ``adc{k}_i``, ``adc{k}_q`` of channels 0, 1,  100
                              2 and 3 in that order
Notch, west edge, from south  ``fe3_*`` and ``fe1_*`` at the foot, ``fe0_*`` level with    9
                              the east pins of ``u_channel0``
Notch, south edge, east end   ``fe2_*``, over the gap east of ``u_channel2``               3
South, foot of the strip      ``scan_clk``                                                 1
South, under the top logic    ``fab_clk`` at the west end, ``st_*``, ``ahb_*``, ``rst_n``, 256
                              ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
============================= ============================================================ =====

Each channel's west-edge pins and its clock multiplexer lie as listed below,
in the routed layout of run 023. The pins of channels 0, 1 and 3 lie beside
their partitions' west pins. Those of channel 2 straddle the channel between
``u_channel1`` and ``u_channel3`` (y = 918.54 to 956.34 um), level with the
west pins of ``u_channel2``. Each multiplexer stands in the strip, in the row
nearest its clock pin.

======= ==================== ===================== ======================= ===========================
Channel Pins, y (um)         ``ch_clk{k}``, y (um) Multiplexer row, y (um) Partition west pins, y (um)
======= ==================== ===================== ======================= ===========================
0       2,177.28 to 2,412.48 2,177.28              2,173.50                2,259.60 to 2,341.08
1       1,261.68 to 1,496.88 1,261.68              1,258.74                1,341.06 to 1,422.54
2       824.88 to 1,060.08   824.88                824.04                  913.92 to 995.40
3       346.08 to 572.88     346.08                343.98                  422.52 to 504.00
======= ==================== ===================== ======================= ===========================

The front-end pins lie on the notch's edges as listed below. The east pins of
``u_channel1`` (y = 1,374.66 to 1,425.06 um) lie mostly below the notch's
corner, so ``fe1_*`` stand at the foot of its west edge, just above ``fe3_*``.
The vertical channel takes the ``fe3_*`` routes south to ``u_channel3``.

============ ============================ ===================================
Pins         Edge of the notch            Position (um)
============ ============================ ===================================
``fe3_*``    west, x = 2,483.04           y = 1,430.10 to 1,435.14
``fe1_*``    west                         y = 1,457.40 to 1,462.44
``fe0_*``    west                         y = 2,293.20 to 2,298.24
``fe2_*``    south, y = 1,409.94          x = 4,926.24 to 4,931.52
============ ============================ ===================================

The long routes are ``ch_clk2`` with ADC 2, about 2.5 mm east along the
channel between ``u_channel1`` and ``u_channel3``, the outputs of
``u_channel0``, up to about 4 mm to its gather, and the top branch of
``ch_clk0``, up to about 6.4 mm from its multiplexer to the top logic. These
are Manhattan distances between pins and cells in the routed layout of run
023. The long routes are buffered and timed like any other path. The channels
between partitions are 37.80 um high and 39.84 um wide, within the
specification's 40 um, and signals route on Metal1 to Metal5.

6 Power grid
============

The grid of each level is listed below. Strap widths and pitches are set in the
grid script of each level.

========= =============== ========== ========================================================
Level     Layer           Direction  Role
========= =============== ========== ========================================================
Partition Metal1          horizontal cell rails
Partition Metal4          vertical   straps that carry the rails up to Metal5
Partition Metal5          horizontal straps over the core and the macros, crossing the
                                     macros' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
Partition TopMetal1       vertical   straps, which are the partition's ``VDD`` and ``VSS``
                                     pins
Top       Metal1, Metal5, as above   grid of the top logic, the strips and the channels
          TopMetal1
Top       TopMetal2       horizontal straps joining the partitions' TopMetal1 and the top
                                     grid, which are the block's supply pins
========= =============== ========== ========================================================

``VDDARRAY!`` of each macro joins ``VDD``. The specification allows a static
drop of 3% per rail. Because the drops of the two levels add, the limit is
shared: 2.0% (24 mV at 1.20 V) from the partition's TopMetal1 pins to its
cells, and 1.0% (12 mV) from the top's TopMetal2 straps to its cells and to the
partition pins. Both are analysed at the typical corner with the activity of
the workload run, and the measured drops are in the run records.

7 Clock structure
=================

7.1 Roots and insertion
-----------------------

Each functional clock passes one ``clock_mux`` at its port, which selects
``scan_clk`` in ``shift``. Each channel multiplexer stands in the strip, in
the row nearest its ``ch_clk{k}`` pin (section 5.2), and ``u_clock_mux_fab``
stands over the ``fab_clk`` pin. The
partition's ``ch_clk`` pin and the branch to the channel's logic in the top
region leave from the same multiplexer. The insertion delay from a clock port
to any flop or macro clock pin is budgeted at 2.8 ns for the top, from the port
through the multiplexer to a top flop or a partition clock pin, and at 2.0 ns
for the partition, from its ``ch_clk`` pin to any flop or macro pin. With the
5% derate the sum is (2.8 + 2.0) x 1.05 = 5.04 ns, within the specification's
5.1 ns.

Each tree starts at a clock buffer beside its multiplexer. The partition's
clock leg is built after the tree of the top region and apart from it, so
the tree builder never sees the partition's pin. From the multiplexer the
leg runs through an even number of inverters, one about every 400 um, along
the channel between two partitions where it has to cross the arm, to a
clock buffer beside the partition's ``ch_clk`` pin. The partition's
insertion, which the tree builder would take as a sink delay, then decides
only the pads of that leg and never where the tree of the top region starts.

A buffer of its own drives each multiplexer's select, and stands beside
the multiplexer. ``test_mode`` is static in each mode but reaches the five
selects over nets that cross the block (up to 0.9 pF in run 028). The open
timer reads a held select's transition into the multiplexer's output, and
the timer that writes the views does not. With the buffer the select's
edge stays under 0.1 ns at the slow corner, and both read the same clock.

All five functional trees are built to one insertion target, the latest mean
arrival at the top registers of a tree at the slow corner, by the placement
estimate. The latency of the partition comes from its timing views, and the
top pads the partition's clock leg, with buffers and delay cells only, until
the partition's latest register (the leg's arrival plus the view's
``max_clock_tree_path``) lies within 0.04 ns of the mean arrival at the top
registers of its tree. Skew within a
domain, over the registers of both levels together, is at most 0.7 ns. A
macro's clock pin and the register that takes its ``A_DOUT`` hang on the same
branch, with the macro no later than the register and, by the placement
estimate, 0.12 ns ahead of it within 0.05 ns: a macro clocked a whole leaf
stage ahead of its readers (0.28 to 0.49 ns) widens the skew of its domain,
and in ``shift`` that of the whole block, by that lead.

``scan_clk`` enters on the south edge at the foot of the strip. One trunk
runs north up the strip past the four channel multiplexers, and one runs
east along the south channel to ``u_clock_mux_fab``, which stands at the
``fab_clk`` pin at the west end of the top logic. The longest leg is thus
about 2.5 mm, not the 4.7 mm of a pin under the top logic, and the legs are
budgeted at 1.2 ns. The legs are matched, so in ``shift`` the whole block is one domain
within the 0.7 ns skew limit, and the top's scan-port registers lie within
0.8 ns (2% of 40 ns) of their mean arrival. Matching the legs' arrivals is not
enough by itself: the trees' windows, from each tree's earliest pin to its
latest, differ in width and in place once the wires are extracted. So on the
routed layout each leg is padded until its tree's window ends with the latest
one; the block's skew in ``shift`` is then about that of its widest tree, and
the insertion does not grow by more than 0.02 ns. Note that the insertion from the
``scan_clk`` port is the leg plus a functional tree, so the functional trees
are held to 3.4 ns from the port, and (1.2 + 3.4) x 1.05 = 4.83 ns stays within
the 5.1 ns limit in ``shift`` too.
The insertion and skew of both modes are recorded in the run records.

7.2 Port timing
---------------

The ADC data window is stated at the pins, against ``ch_clk{k}`` at its pin
(interface specification, section 2.2). With an insertion L from the clock pin
to the input register and a data delay D from the ``adc`` pin, hold and setup
require::

    0.4 + D >= L + 0.05 + hold
    5.0 + D <= 10 + L - 0.3 - setup

The data paths thus carry a delay near L, within a window of about 4.8 ns,
which hold repair inserts at the top ahead of the partition pins. The other
budgets count from the mean clock arrival at the registers. The stream and
AHB-Lite registers lie in the top logic beside the south pins, and registers on
port paths lie within 0.3 ns of their domain's mean arrival.

The port budgets of the partition are set here, from the budgets and routes of
the top. They count from the mean arrival of ``ch_clk`` at the partition's
registers, as listed below.

========================= ===================== ========================================================
Partition ports           Delay (min, max)      Basis
========================= ===================== ========================================================
``adc_i``, ``adc_q``      input 0.0, 5.6 ns     top window 5.0 ns plus 0.6 ns of top path, with the hold
                                                delay added at the top
``fe_*``                  input 0.0, 4.6 ns     top budget 4.0 ns plus 0.6 ns of top path
``ph_*``, ``sts_*``       output 0.0, 4.0 ns    2.4 ns for up to 5 mm of top route, repeaters, gather
                                                setup and skew, and 1.6 ns to spare
``scan_en``               input 0.0, 2.5 ns     static in each mode
``test_mode``             input 0.0, 2.5 ns     static in each mode
``rst_n``, ``cfg_*``      10 ns maximum delay   asynchronous clear and static configuration
                                                (section 9)
``scan_in``, ``scan_out`` 10 ns each, ``shift`` a quarter of the 40 ns scan period
========================= ===================== ========================================================

8 Budgets
=========

The main budgets are summed up below. Measured figures are in the run records.

============================ ===================================== =============
Budget                       Value                                 Limit
============================ ===================================== =============
Partition cells              18,000, estimate                      36,000
Top cells                    10,000, estimate                      20,000
Partition utilization        53% of the core less macros and halos specification
Channels between partitions  40 um                                 40 um
Insertion, port to any sink  (2.8 + 2.0) x 1.05 = 5.04 ns          5.1 ns
Skew per domain, flat        0.7 ns, in ``shift`` too              0.7 ns
Static IR drop               partition 2.0%, top 1.0%              3% per rail
Stream load                  6.4 of 12.8 Gb/s                      four channels
FIFO entries taken           3                                     8
Restart to accepted marker   about 15 cycles                       64 cycles
Macro read path, slow corner 8.02 ns                               10 ns
============================ ===================================== =============

The cell limits are twice the estimates, because synthesis settings alone move
the count by half.

9 Constraints and exceptions
============================

Constraints are written per mode and arranged by clock and interface, for the
partition (``constraints/demod_channel_func.sdc`` and ``_shift.sdc``) and for
the top (``constraints/pendant_demod_func.sdc`` and ``_shift.sdc``). The flow
reads them again once the clock tree is built, so that port budgets count from
the real clock arrival. Exceptions are limited to the kinds below.

============= ================================= ====================================================
Kind          Paths                             Form and reason
============= ================================= ====================================================
Mode          ``test_mode``, ``scan_en``        case analysis, 0 in ``func`` and 1 in ``shift``,
                                                because both pins are static in a mode
Gray codes    FIFO pointers, ``sts_traces``,    10 ns maximum delay without clock latency and no
              ``sts_ignored``                   hold check, so that the bits of a code arrive within
                                                one period of each other
Single bits   divider, ``sts_running``, drop    the same, into the first stage of ``sync_bits``
              toggles (release 1.3, in
              ``constraints/drop_flags_
              func.sdc``)
FIFO words    storage to the packer             the same, because a word is read only after its
                                                pointer has crossed, two cycles or more later
Resets        ``rst_n``, channel reset requests the same, because assertion is asynchronous and
                                                release passes a ``reset_sync``
Configuration ``cfg_*`` into the partitions     the same, because a write lands at least two
                                                channel cycles before the reset ends
============= ================================= ====================================================

No multicycle path, clock group or blanket false path is used. Each exception
carries its reason in a comment beside it and must match paths in some mode.

10 Scan
=======

The block has 13 scan chains, each within one clock domain and without lockup
latches.

=========== ============================================================== =================
Chains      Through                                                        Clock in ``func``
=========== ============================================================== =================
2k, 2k+1    partition k                                                    ``ch_clk{k}``
8 + k       channel k's logic at the top: reset synchronizer, divider,     ``ch_clk{k}``
            gather, FIFO write side and storage
12          the top's ``fab_clk`` logic                                    ``fab_clk``
=========== ============================================================== =================

Scan flops replace plain flops after the floorplan and are stitched by location
after the first global placement, and the cell budgets include them. No chain
ends on the first stage of a synchronizer, and no macro is in a chain. The
chain lengths are in the scan report of each layout run.

The 25 registers of the release 1.3 ECO (section 4.5) are plain flops on no
chain, so that the chains, their lengths and the scan ports' timing stay those
of release 1.2.2, and no routed scan net is cut. They run on ``scan_clk`` in
test mode, capture their functional inputs and are neither loaded nor
unloaded. Their faults are tested only through the functional ``DROP`` path,
and their outputs, which reach ``ahb_hrdata`` bits 3:0 and the flags' own
loops, are unknown to a scan pattern. The cost is stated with the ECO's
figures in section 12.

11 Verification
===============

The interface specification and a bit-exact reference model come before the
RTL. The self-checking testbench of the top is written from the specification
by an engineer other than the author of the RTL, and it checks each stream word
against the model. Its runs and the project's checks cover the requirements as
listed below.

=============================== ===================================================================
Requirement                     Run or check
=============================== ===================================================================
Channel function, bit-exact     all bench runs, on RTL, the synthesized and the final netlist,
                                from random and all-ones starts
6.4 Gb/s of phase               workload run (``+test=workload``), all clocks at 10 ns, printing
                                ``FIGURE phase_gbps``, which also gives the activity for power
Hops, back-to-back traces       hopping traces at full rate with bins 2040 to 2047 checked after
                                each hop, and traces started on both slot parities
Unwrap                          a bin whose phase turns several times, past saturation
Sink rules, FIFO depth          worst ``st_ready`` pattern with channel clocks at 9.9 ns
Stopped clocks, restart         stop and restart of each channel clock mid-trace, next marker 64
                                cycles after the first edge back, and all clocks in phase
Each reset alone                ``rst_n``, an enable bit and a clock loss in mid-traffic, each
                                followed by an access in the first cycle after the reset ends
Registers                       all registers, ERROR cases, back-to-back accesses
Entering and leaving test       chip reset run (``+test=chip_reset``): after its resets, traffic,
                                test entered by the integration notes' rule, 1,300 shift cycles
                                of random ``scan_in``, a capture and 1,300 of all ones, test
                                left by the rule, every register at its reset value, traffic
Sixteen stops, 40,000 cycles    long run (``+test=long_stops``) on the routed netlists, log handed
                                over (``scripts/run_long_stops.sh``)
No unknown control output       four-state simulation after reset (``scripts/check_reset_x.sh``)
Scan shift                      0101 and its complement through every chain, channel clocks idle,
                                and each chain's length and inverting stages, traced in the
                                routed netlist and measured in the shift, against the chip reset
                                run's all-ones shift (``scripts/check_scan_shift.sh``)
Insertion, skew, flat timing    flat timing across both levels (``scripts/flat_timing.tcl``)
Floorplan and scan targets      utilization, halos, pin sides, orientation, channels, layers,
                                chains (``scripts/check_floorplan.tcl``)
Timing, layout, equivalence     sign-off command at each level, both modes and corners, recovery
                                and removal, crossings, grid, IR drop, DRC and LVS
=============================== ===================================================================

The listed bench runs take at most 40 seconds together, since sign-off repeats
them on netlists and for mutants. Continuous integration runs the design and
bench checks, the partition flow through global placement with equivalence, the
early sign-off of both levels and the floorplan check. ``make signoff``
rebuilds both levels to GDS and runs all of the above, and its results are kept
in the run records.

12 Release 1.3 ECO
==================

Release 1.3 is made as a change after hand-off. The RTL, bench and scripts of
release 1.2.2 stay as they are, and make rebuilds its top byte for byte. The
RTL and bench changes are patches (``eco/drop_flags/``) that make applies to a
copy, and the layout change is a script on the top's final database
(``flow/pendant_demod/drop_flags.tcl``), judged by a sign-off configuration of
its own (``signoff/pendant_demod_drop_flags.toml``) with the top's limits.

12.1 Layout change
------------------

The script builds the logic of section 4.5 from gates and plain flops, found
by the registers' RTL names and by query, as listed below. It does not copy
synthesis's netlist of the patched RTL, whose gate names differ from the
frozen top's; sign-off proves the result equal to that netlist and to the
patched RTL.

=============================== =========================================================
Step                            Method
=============================== =========================================================
Logic                           25 flops and 57 gates. ``full`` is rebuilt from the
                                pointer registers, the write decode and the read selects
                                from the AHB-Lite port buffers, and each of
                                ``ahb_hrdata[3:0]`` gets one multiplexer ahead of its
                                register, so the frozen read path gains one cell
Clocks and clears               each flop on a leaf of its domain's tree, and on a clear
                                net of its reset, that has a sink to spare under the
                                fanout limit of 8, nearest the logic it serves
Placement                       fillers out; each new cell on the nearest of its
                                neighbours, in the top logic's region, legalized with
                                every start cell locked
Routing                         new nets and the four read data nets, incremental global
                                and detailed routing
Timing                          each mode on its own extraction, endpoint by endpoint
                                against the start; hold buffers only where an endpoint
                                moved under 0.05 ns, with every placed cell kept from
                                resizing
Fill                            start fillers clear of the new cells come back under
                                their names; new fillers close the gaps
Check                           the final layout timed again in both modes; it fails if
                                an endpoint that moved is under its margin
=============================== =========================================================

12.2 Bounds
-----------

The ECO's goals in the sign-off configuration follow from the change's size.
Synthesis of the patched RTL adds 25 registers, and the gate-level patch needs
82 cells for them, since it rebuilds compares that synthesis shares with the
frozen logic. Hold repair may add up to two buffers for each of the 29
registers whose input changes (the 25 new ones and ``ahb_hrdata[3:0]``), so at
most 140 cells are added. The patch joins at most one new net per added cell
and about 110 start nets (pointer and port nets, clock leaves, clears and the
four read data nets), and the router may move as many of their neighbours
aside, so at most 400 nets are routed again. No start cell may move, change
size or go.

12.3 Scan coverage
------------------

The 86 added cells (run 033) are about 0.1% of the block's 90,822 placed
standard cells. None of them is on a chain (section 10), so their stuck-at faults are
left to the functional test of ``DROP``, and in a capture cycle bits 3:0 of
``ahb_hrdata`` take an unknown value where the address selects ``DROP``. The
chains, their lengths and the scan ports' timing are those of release 1.2.2.
