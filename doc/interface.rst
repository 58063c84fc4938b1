.. ===========================================================================
.. interface.rst : ports, registers and channel function
.. ===========================================================================

=====================================
Pendant-DEMOD interface specification
=====================================

1 Overview
==========

Pendant-DEMOD takes four channels of 12-bit I/Q samples, one range bin per
cycle of each channel's own 100 MHz clock, and returns the unwrapped phase of
every bin as a 16-bit value. The four phase streams leave on one 128-bit
valid/ready stream clocked by ``fab_clk``. Channel configuration and status are
reached over a 32-bit AHB-Lite slave, also on ``fab_clk``.

This document states what is seen at the ports and registers of the top
(``pendant_demod``) and of the channel partition (``demod_channel``). Every
arithmetic step that reaches a port is given bit-exactly, so that a reference
model can be written from this document alone.

Numbers are two's complement unless marked unsigned. ``>>>`` is an arithmetic
right shift (rounding towards minus infinity). ``sat16(x)`` limits ``x`` to
the range -32768 to 32767. ``wrap16(x)`` keeps the low 16 bits of ``x``,
``wrap32(x)`` the low 32 bits. A phase of 2π is 2^16 units of the CORDIC's
least significant bit.

2 Top-level ports
=================

2.1 Port list
-------------

The top's ports are listed in the following table. Directions are from the
block's point of view.

===================== ===== ====== ============== ==========================================
Port                  Dir   Width  Clock          Function
===================== ===== ====== ============== ==========================================
``ch_clk0..3``        in    1                     channel clocks, forwarded by each ADC
``adc{k}_i``          in    12     ``ch_clk{k}``   channel k in-phase sample
``adc{k}_q``          in    12     ``ch_clk{k}``   channel k quadrature sample
``fe{k}_marker``      in    1      ``ch_clk{k}``   channel k pulse marker (bin 0)
``fe{k}_freq``        in    2      ``ch_clk{k}``   channel k probe-frequency index
``fab_clk``           in    1                     fabric clock
``rst_n``             in    1      async          chip reset, active low
``st_data``           out   128    ``fab_clk``    eight phases of one channel
``st_valid``          out   1      ``fab_clk``    stream word valid
``st_ready``          in    1      ``fab_clk``    sink ready
``st_chan``           out   2      ``fab_clk``    channel of the word
``st_freq``           out   2      ``fab_clk``    frequency index of the word's trace
``st_first``          out   1      ``fab_clk``    word holds bin 0
``st_last``           out   1      ``fab_clk``    word holds bin 2047
``ahb_hsel``          in    1      ``fab_clk``    AHB-Lite slave select
``ahb_haddr``         in    8      ``fab_clk``    byte address
``ahb_htrans``        in    2      ``fab_clk``    transfer type
``ahb_hwrite``        in    1      ``fab_clk``    write
``ahb_hsize``         in    3      ``fab_clk``    transfer size
``ahb_hburst``        in    3      ``fab_clk``    burst type (not used)
``ahb_hprot``         in    4      ``fab_clk``    protection (not used)
``ahb_hmastlock``     in    1      ``fab_clk``    locked transfer (not used)
``ahb_hwdata``        in    32     ``fab_clk``    write data
``ahb_hready``        in    1      ``fab_clk``    bus ready
``ahb_hrdata``        out   32     ``fab_clk``    read data
``ahb_hreadyout``     out   1      ``fab_clk``    slave ready
``ahb_hresp``         out   1      ``fab_clk``    0 OKAY, 1 ERROR
``scan_clk``          in    1                     scan shift clock, 25 MHz
``test_mode``         in    1      static         1 selects ``scan_clk`` and the test resets
``scan_en``           in    1      static         1 shifts the scan chains
``scan_in``           in    13     ``scan_clk``   scan chain inputs
``scan_out``          out   13     ``scan_clk``   scan chain outputs
===================== ===== ====== ============== ==========================================

``test_mode`` and ``scan_en`` are 0 in functional operation.

2.2 Input timing
----------------

Input timing is stated at the pins, against the clock named in the port list.

=========================== ============ ============ ==========================
Ports                       Valid after  Held after   Reference
=========================== ============ ============ ==========================
``adc{k}_i``, ``adc{k}_q``  5.0 ns       0.4 ns       ``ch_clk{k}`` at its pin
``fe{k}_*``                 4.0 ns       0.0 ns       ``ch_clk{k}``
``st_ready``                4.5 ns       0.0 ns       ``fab_clk``
``ahb_*`` inputs            5.5 ns       0.0 ns       ``fab_clk``
=========================== ============ ============ ==========================

Outputs ``st_*`` must be valid 4.5 ns before the next ``fab_clk`` edge at the
sink, and ``ahb_*`` outputs 5.0 ns before it. Both hold for at least 0 ns.

3 Channel function
==================

Each channel is processed independently by its own copy of the channel
partition. The channel's inputs are sampled on the rising edge of its clock.

3.1 Traces
----------

A trace is 2,048 consecutive samples, bins 0 to 2047, one per cycle. The sample
of the cycle in which ``fe_marker`` is 1 is bin 0. ``fe_freq`` in that cycle is
the trace's frequency index f (0 to 3).

A marker is accepted when no trace is running in its cycle, so a marker that
arrives exactly 2,048 cycles after the previous accepted one starts the next
trace back to back. A marker in any of bins 1 to 2047 of a running trace is
ignored and counted. A trace, once started, always runs for its 2,048 bins
unless the channel is reset.

Samples outside a trace are not used.

3.2 State of a channel
----------------------

The channel keeps the following state, all of which survives between traces.

================= ======================================== ==================
State             Content                                  After reset
================= ======================================== ==================
R[f][b]           reference phasor of frequency f, bin b   unknown (memory)
                  (16-bit I and Q)
U[b]              unwrapped phase of bin b (32 bits)       unknown (memory)
primed_ref[f]     R[f] holds data of this channel          0
primed_phase      U holds data of this channel             0
θ                 offset loop phase accumulator (16 bits)  0
G                 dither register of the reference         0x0000
                  average (16 bits)
================= ======================================== ==================

When a marker with frequency index f is accepted, the trace takes the tags
``ref_ok = primed_ref[f]`` and ``phase_ok = primed_phase``, and then
``primed_ref[f]`` and ``primed_phase`` are set to 1. The tags hold for every
bin of that trace.

3.3 Per-bin arithmetic
----------------------

For bin b of a trace with frequency index f and sample (I, Q), the channel
computes the following, in order.

Reference and its update. ``S = I * 16`` and ``T = Q * 16`` are the sample at
the reference scale. The reference used is::

    (Ri, Rq) = ref_ok ? R[f][b] : (S, T)

and the stored reference becomes, with k = ``cfg_avg_shift`` and the dither
d = G[k-1:0] (d = 0 for k = 0)::

    R[f][b].i = Ri + ((S - Ri + d) >>> k)
    R[f][b].q = Rq + ((T - Rq + d) >>> k)

The sums are formed in full width before the shift. The result always fits in
16 bits. With ``ref_ok`` = 0 the stored value is the scaled sample itself,
since 0 <= d < 2^k.

After every bin of a trace, whatever ``ref_ok``, G steps once::

    G = {G[14:0], ~(G[15] ^ G[13] ^ G[12] ^ G[10])}

a maximal-length sequence of 65,535 states (x^16 + x^14 + x^13 + x^11 + 1,
taken with XNOR so that its one excluded state is 0xFFFF and reset can clear
it), so the first bin after a channel reset uses G = 0x0000 and d = 0. The
dither makes the shift's rounding unbiased: without it, the shift rounds towards minus
infinity, and a reference that must rise by less than 2^k (in reference
units) never moves, up to 2^k / 16 ADC counts short of its target, while one
that must fall converges fully. A weak bin could then keep a reference of the
wrong sign. With the dither the step is 1 with probability (S - Ri) / 2^k in
that range, and the reference reaches its target from either side.

Conjugate product::

    Pi = sat16((I * Ri + Q * Rq) >>> 12)
    Pq = sat16((Q * Ri - I * Rq) >>> 12)

Offset rotation. With ``(C, Sn) = TABLE[θ_b[15:8]]``, where θ_b is the
accumulator value that this bin sees (section 3.4)::

    Zi = sat16((Pi * C + Pq * Sn) >>> 11)
    Zq = sat16((Pq * C - Pi * Sn) >>> 11)

``TABLE[j]`` holds ``C = round(2047 * cos(2πj/256))`` and
``Sn = round(2047 * sin(2πj/256))``, rounded to the nearest integer (no value
lies at a half), for j = 0 to 255.

Loop error and filter, with s = ``cfg_loop_shift``::

    E = Zq >>> 6
    u = ref_ok ? (E >>> s) : 0

Phase extraction by a vectoring CORDIC of N = ``CORDIC_STAGES`` stages
(N = 15 in this design), on 20-bit signed x and y::

    if Zi < 0:  x = -Zi * 4;  y = -Zq * 4;  a = 32768
    else:       x =  Zi * 4;  y =  Zq * 4;  a = 0
    for i in 0 .. N-1:
        if y < 0:  x, y, a = x - (y >>> i), y + (x >>> i), a - ATAN[i]
        else:      x, y, a = x + (y >>> i), y - (x >>> i), a + ATAN[i]
    W = wrap16(a)

All right-hand sides use the values from before the stage. x and y never leave
the 20-bit range. The table ``ATAN[i] = round(65536 * atan(2^-i) / 2π)`` is:

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
i=0   1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
8192  4836  2555  1297  651   326   163   81    41    20    10    5     3     1     1     0
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Unwrap. W is the wrapped phase, taken as unsigned. With the stored U[b]::

    if phase_ok:  D = signed16(wrap16(W - U[b]))
                  U[b] = wrap32(U[b] + D)
    else:         U[b] = W

``signed16`` reads 16 bits as a two's complement number. The low 16 bits of
U[b] always equal W.

Output. ``ph_data = sat16(U[b] >>> 4)``, reading U[b] as a signed 32-bit
number. One unit of ``ph_data`` is 2π/4096, and the output saturates beyond
eight turns either way.

3.4 Offset loop timing
----------------------

The offset loop runs in cycles, not bins. Let c count the cycles of the
channel clock after the alignment stage (section 3.5), so that the bins of one
trace occupy consecutive values of c. Then::

    θ(c) = wrap16(θ(c-1) + u(c-6))

where u(c) is the loop term of the bin at cycle c, or 0 in a cycle without a
bin. The bin at cycle c uses θ(c). The error of a bin therefore corrects the
rotation of the bin six cycles later, and not before.

Between two traces the loop goes on running. For traces back to back, bins
2042 to 2047 of the first trace act on bins 0 to 5 of the next exactly as
within a trace. After a gap of seven input cycles or more, every term of the
first trace has reached θ before the next trace's bin 0. For gaps of one to
six cycles the result depends on the slot alignment of both traces: c counts
a trace's bins d cycles after its samples, where d (0 or 1) is the trace's
alignment delay (section 3.5), so a gap of g input cycles between bin 2047 of
one trace and the marker of the next is a gap of g + d₂ − d₁ cycles of c.

3.5 Slot alignment
------------------

The five memories of a channel alternate a read slot and a write slot on a
free-running toggle. A marker that falls on the wrong slot parity is delayed
by one cycle, together with its frequency index and all samples of its trace.
The delay holds for the whole trace and moves only the output timing. Traces
back to back keep the same parity, so they stay back to back.

The toggle leaves reset together with the channel's registers. Number the
rising edges of the channel clock from the first one at which the channel's
registers are out of reset, which is edge 1. A trace whose marker is sampled
on an odd edge is not delayed (d = 0), and one whose marker is sampled on an
even edge is delayed by one cycle (d = 1). Traces back to back, 2,048 edges
apart, keep the same d, and a gap of g cycles between two traces changes d
exactly when g is odd.

In functional operation the regional reset flops retime ``rst_n`` by one
cycle, so edge 1 is the second rising edge of ``ch_clk`` at which the
partition's ``rst_n`` is high. At the top, the channel's reset is released
through a synchronizer from ``fab_clk``, and d is not known to software. In
test mode the synchronizers and the regional flops are bypassed, and edge 1 is
the first rising edge of ``scan_clk`` after ``rst_n`` rises (section 8).

3.6 Partition outputs
---------------------

Each bin leaves the partition on ``ph_*`` one cycle wide, in bin order, at a
fixed latency from its sample (the latency and the alignment delay are not
part of this specification).

============== ===== ======================================================
Port           Width Meaning
============== ===== ======================================================
``ph_valid``   1     a bin is on ``ph_data``
``ph_data``    16    the bin's output phase (section 3.3)
``ph_first``   1     bin 0
``ph_last``    1     bin 2047
``ph_freq``    2     frequency index of the bin's trace
============== ===== ======================================================

Outputs other than ``ph_valid`` are don't-care while ``ph_valid`` is 0.

4 Channel partition ports
=========================

The partition ``demod_channel`` has the ports below. Every output is driven
from a register.

==================== ===== ====== ================================================
Port                 Dir   Width  Function
==================== ===== ====== ================================================
``ch_clk``           in    1      channel clock (after the top's test mux)
``rst_n``            in    1      channel reset, asynchronous assert, released
                                  synchronously to ``ch_clk``
``adc_i``, ``adc_q`` in    12     samples
``fe_marker``        in    1      marker
``fe_freq``          in    2      frequency index
``ph_*``             out          section 3.6
``cfg_avg_shift``    in    3      k of the reference average (static)
``cfg_loop_shift``   in    3      s of the loop filter (static)
``sts_traces``       out   8      accepted markers, Gray-coded count
``sts_ignored``      out   8      ignored markers, Gray-coded count
``sts_running``      out   1      a trace is running
``test_mode``        in    1      test mode (static); selects ``rst_n`` as the
                                  regional reset
``scan_en``          in    1      scan shift
``scan_in``          in    2      scan chain inputs
``scan_out``         out   2      scan chain outputs
==================== ===== ====== ================================================

The ``cfg_*`` inputs change only while ``rst_n`` is low. ``test_mode`` is 0
in functional operation and 1 in every test mode, shift and capture alike. The Gray counts
advance by one code per event and wrap at 256.

5 Output stream
===============

5.1 Words
---------

Each channel's phases are packed, in the channel's clock, into words of eight
consecutive bins of one trace. A trace gives 256 words. Bin 8j + i of the
trace lands in ``st_data[16i+15:16i]`` of word j.

============ ================================================================
Field        Value
============ ================================================================
``st_data``  ``ph_data`` of bins 8j to 8j+7
``st_chan``  channel number
``st_freq``  frequency index of the trace
``st_first`` 1 in word 0
``st_last``  1 in word 255
============ ================================================================

5.2 Handshake
-------------

A word is transferred in every ``fab_clk`` cycle in which ``st_valid`` and
``st_ready`` are both 1. While ``st_valid`` is 1 and ``st_ready`` is 0, every
``st_*`` output holds. Words of one channel leave in order. Between channels
the order is round-robin: after a word of channel c, the next word is from the
first channel after c, cyclically, that has a word waiting. A word is
waiting from the fifth ``fab_clk`` rising edge after the ``ch_clk{k}`` edge
that offers it to its FIFO (section 7.4).

5.3 Sink rules
--------------

The sink must keep ``st_ready`` to both of these rules:

* ``st_ready`` is never low for more than 6 consecutive ``fab_clk`` cycles.
* In any 16 consecutive ``fab_clk`` cycles, ``st_ready`` is high in at least
  10.

The channel clocks may run up to 1% faster or slower than ``fab_clk``. Under
these rules no word is lost. A word that a channel cannot write because its FIFO is full
is dropped, and from release 1.3 the drop is flagged in ``DROP`` (section
7.4). The FIFO depth of eight words, with its margin, is derived in the design
specification.

5.4 Throughput
--------------

With four channels in back-to-back traces and every clock at 10 ns, the block
delivers 4 × 16 bits per ns, 6.4 Gb/s of phase, on a stream of 12.8 Gb/s.

6 Resets, enables and stopped clocks
====================================

6.1 Chip reset
--------------

``rst_n`` low resets the whole block asynchronously. It is released to each
domain through that domain's reset synchronizer. A transfer whose address
phase is sampled on the first or second rising edge of ``fab_clk`` after
``rst_n`` rises is ignored, one sampled on the third is taken or ignored, and
every transfer from the fourth on is taken. An ignored transfer gets OKAY with
``ahb_hreadyout`` 1 and zero read data.

6.2 Channel reset
-----------------

Channel k is held in reset while any of these is true:

* ``rst_n`` is low,
* bit k of ``CTRL`` is 0,
* the clock-activity detector reports no ``ch_clk{k}``.

While held, channel k accepts no marker, produces no ``ph_valid``, and its
FIFO is empty. A word of channel k already in the stream's output register is
still delivered. Words of the other channels are not affected. The trace that
was running is cut, and its words that did not reach the output register are
dropped, so the stream can end a trace without a word that has ``st_last``
set. The memories are not cleared. The primed flags and θ are cleared, so the
channel restarts as after power-up.

6.3 Clock-activity detector
---------------------------

A divided copy of each channel clock (one change every two channel cycles),
cleared only by ``rst_n``, is sampled in ``fab_clk``. The clock is reported
present after two changes of that copy, and lost after 8 ``fab_clk`` cycles
without a change. A stop of S ns delays the next rising edge of
``ch_clk{k}`` by S ns beyond its period, and begins when that edge was due.
The last change before a stop comes up to two channel cycles before it, and
the copy passes two synchronizer flops, so with every clock at 10 ns a stop
of 40 ns or less is never reported, and a stop of 120 ns or more always is.
The 40 ns figure holds for a stop that at least two rising edges separate
from the previous one. Two stops with a single edge between them can act as
one stop of their combined length. Between the two, either can happen, and the loss
can be reported up to 120 ns after the stop began, after the clock has
returned. The channel is then held and restarts as after any reported stop.
After the clock returns, ``STATUS`` shows it present within 110 ns, and the
channel no longer held within 150 ns if its enable is set. After ``rst_n``
rises with the clock running, ``STATUS`` shows it present within 150 ns.

A stop that is not reported pauses the channel without a reset: the running
trace goes on after the restart with the samples that follow, so one trace
holds samples from before and after the stop, and markers stay ignored and
counted until its 2,048 bins have passed. A channel clock that may stop for
less than 120 ns is therefore stopped under software control: clear bit k of
``CTRL`` before the stop, and set it again after the restart. The channel is
then reset by its enable, and section 6.4 holds.

6.4 Restart
-----------

After a channel clock returns from a stop that the detector reported, or after
its enable bit is set, the channel accepts a marker within 64 of its own clock
cycles, counted from the later of the write and the clock's first edge back.
The enable may be set while the clock is still stopped. After a stop that was not reported, it
accepts the first marker that comes once the paused trace has ended (section
6.3).

7 Registers
===========

7.1 Access
----------

The AHB-Lite slave answers every transfer with no wait state, except that an
ERROR response takes two cycles as the protocol requires. A transfer with
``ahb_hsize`` other than word (2), or with ``ahb_haddr[1:0]`` not 0, gets an
ERROR response and changes nothing. IDLE and BUSY transfers get OKAY. Bursts
are taken as single transfers. Writes take effect at the end of the data
phase. Reads return the value at the start of the data phase.

7.2 Register map
----------------

The registers are listed below. Addresses not listed read 0 and ignore
writes, with an OKAY response. Writes to RO registers are ignored and answered
OKAY.

======== ============ ===== ==================================================
Address  Name         Type  Fields
======== ============ ===== ==================================================
0x00     ``ID``       RO    [31:0] 0x50444D32 (0x50444D31 up to release 1.2.2)
0x04     ``CTRL``     RW    [3:0] channel enables, reset value 0
0x08     ``STATUS``   RO    [3:0] clock present, [7:4] channel held in reset,
                            [11:8] trace running
0x0C     ``DROP``     RW1C  [3:0] dropped-word flag of channels 0 to 3, reset
                            value 0 (from release 1.3)
0x10     ``CFG0``     RW    [2:0] ``avg_shift``, [6:4] ``loop_shift``
0x14     ``COUNT0``   RO    [7:0] accepted traces, [15:8] ignored markers
0x20     ``CFG1``     RW    as ``CFG0``, channel 1
0x24     ``COUNT1``   RO    as ``COUNT0``, channel 1
0x30     ``CFG2``     RW    as ``CFG0``, channel 2
0x34     ``COUNT2``   RO    as ``COUNT0``, channel 2
0x40     ``CFG3``     RW    as ``CFG0``, channel 3
0x44     ``COUNT3``   RO    as ``COUNT0``, channel 3
======== ============ ===== ==================================================

Unused bits read 0. ``CFG`` registers reset to ``avg_shift`` 3 and
``loop_shift`` 2. ``COUNT`` fields are binary, wrap at 256, and are cleared
while the channel is held in reset. ``STATUS`` and ``COUNT`` values cross from
the channel clocks and lag the channel by up to four ``fab_clk`` cycles.

7.3 Writes that meet other events
---------------------------------

A write to ``CFGk`` while channel k is not held in reset gets an ERROR
response and leaves the register unchanged. The test uses the hold state in
the cycle of the address phase. The hold state follows a ``CTRL`` write one
cycle after its data phase. After a ``CTRL`` write that clears bit k, a
``CFGk`` write is accepted only with at least two idle cycles between the two
transfers. After one that sets bit k, a ``CFGk`` write with at most one idle
cycle between them is accepted, and it completes before the channel leaves
reset, because the channel's reset release takes at least two of its own
clock cycles after the request clears.

A ``CTRL`` write that clears bit k of a running channel cuts its trace as in
section 6.2. A read of ``STATUS`` or ``COUNTk`` in the same cycle as a change
returns either the old or the new value.

7.4 Dropped-word flags
----------------------

The ``DROP`` register was added in release 1.3, as an ECO on the routed top,
together with the new ``ID`` value. Every other register, the stream and the
port timing are those of release 1.2.2.

Bit k of ``DROP`` is set when a word of channel k finds the channel's FIFO
full and is dropped (section 5.3). This happens only when the sink breaks the
sink rules. A word is offered to the FIFO at the 29th ``ch_clk{k}`` rising
edge after the edge that samples bin 8j+7 of the word at the ports (the 30th
in a trace that the alignment stage delays), and that edge is the drop edge
of a dropped word. Bits [31:4] read 0 and ignore writes.

The set of bit k follows the first ``ch_clk{k}`` rising edge after the drop
edge, called the toggle edge below. With the channel clock running, the toggle
edge is one channel cycle after the drop edge.

============================================ =================================
Event                                        Effect on bit k
============================================ =================================
Drop of a word of channel k                  set at the third to the fourth
                                             ``fab_clk`` rising edge after the
                                             toggle edge (with a channel
                                             period of 10 ns or less, the
                                             third to the fifth after the
                                             drop edge)
Write with ``ahb_hwdata[k]`` = 1             cleared at the end of the data
                                             phase
Write with ``ahb_hwdata[k]`` = 0             none
Set and clearing write in the same cycle     set
``rst_n`` low                                cleared
Reset of channel k by its enable or a lost   none
clock
============================================ =================================

A drop is flagged only if the toggle edge comes before channel k's reset
asserts. A channel reset asserts at the ``fab_clk`` edge that sets channel k's
hold request (a ``CTRL`` write that clears bit k, or a clock loss that the
detector reports, section 6.3). A drop whose channel reset asserts before its
toggle edge, such as one at the last edge before a clock stop that the
detector reports, may be flagged or not; the word is lost either way. A stop
that is not reported only delays the toggle edge, and the flag follows it.

Drops come at least 8 channel cycles apart, and each is flagged, also when
firmware clears the bit between two of them. A clearing write that takes
effect before the set's edge leaves bit k set, and one that takes effect after
it clears the flag of that drop too. Firmware therefore reads ``DROP`` and
writes back the bits that it read as 1, so that no later drop is cleared
unseen. A read returns the value at the start of its data phase, as for every
register: the read data register takes the flags with that cycle's set and
clear applied at the edge that ends the address phase. A read whose data phase
starts at the fourth ``fab_clk`` edge after the toggle edge or later returns
bit k set, unless a clearing write has taken effect since.

8 Scan
======

With ``test_mode`` and ``scan_en`` at 1, every register shifts on
``scan_clk``, and no asynchronous clear acts unless ``rst_n`` is low. The
same holds in a capture cycle (``test_mode`` 1, ``scan_en`` 0): the regional
reset flops of the partitions, which are on the chains, are bypassed by
``test_mode`` and clear nothing whatever they hold, so a capture result does
not depend on their contents.

With ``test_mode`` 1 and ``scan_en`` 0, every domain, the four channels
included, runs on the rising edge of ``scan_clk``, and every reset follows
``rst_n`` with no synchronizer: the first rising edge of ``scan_clk`` after
``rst_n`` rises is the first cycle of every domain, and a channel accepts a
marker sampled on that edge. While ``test_mode`` is 1, ``rst_n`` rises only
while ``scan_clk`` is stopped low: ``scan_clk`` stays low, with no rising
edge, from 20 ns before the rise of ``rst_n`` at its pin to 20 ns after it.
No mode times that release against ``scan_clk``. The enable bits and the
clock-activity detectors do not reset a channel in test mode, and ``COUNTk``
is cleared only by ``rst_n``. ``STATUS`` bits [7:4] and the ERROR rule for
``CFGk`` writes (section 7.3) still follow the enable bits and the detectors,
so software writes ``CFGk`` in test mode only while no trace runs.

The 25 registers that release 1.3 adds for ``DROP`` are on no chain (design
specification, section 10). In test mode they run on ``scan_clk`` and take
their functional inputs, so after a shift or a capture they hold unknown
values. ``rst_n`` low clears them, and they then behave as section 7.4 states,
in test mode too.

Chains
0 to 7 run through the channel partitions (chains 2k and 2k+1 through channel
k), chains 8 to 11 through the top logic of channels 0 to 3, and chain 12
through the top's ``fab_clk`` logic. Each chain is within one clock domain.
