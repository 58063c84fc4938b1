.. ===========================================================================
.. design_review.rst : review result of the Pendant-DEMOD architecture
.. ===========================================================================

===========================
Pendant-DEMOD design review
===========================

1 Result
========

The architecture of Pendant-DEMOD was reviewed before any design work, from the
requirements and the architecture plan alone. Concrete cases were worked
through the plan step by step: traces and hops through the memories, sink
patterns through the FIFOs, clock stops through the detector, scan shift
through the resets, and the floorplan, clock and power plans against the sizes,
routes and budgets that they imply. Only faults shown by a failing case are
listed. Fourteen were found, ten serious and four minor. Thirteen changed the
plan, which became the Pendant-DEMOD design specification, and one needed no
change. A later change of the architecture is reviewed in the same way.

2 Findings
==========

Each finding is listed below with its failing case, its fix and the run or
check that covers it. Sections named in the fixes are those of the
Pendant-DEMOD design specification unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Traces hop frequency back to back. The write-backs of the last pairs of
       trace T land after the marker of trace T+1, when only the new
       frequency's macro is enabled. Bins 2042 to 2047 of T are then not
       updated, or are written into the wrong macro.
     - serious
     - Each access carries the frequency and primed tags of its trace, and each
       macro's enable and the 4:1 select follow the access in that slot
       (section 3.3).
     - Bench run with hopping traces at full rate, compared bin by bin with
       the model, bins 2040 to 2047 included after each hop.
   * - 2
     - Markers exactly 2,048 cycles apart arrive on the wrong slot parity.
       The trace is delayed one cycle, the next marker arrives while bin 2047
       is still running and is ignored, and the channel loses every second
       trace (0.8 Gb/s).
     - serious
     - The alignment stage delays marker, frequency and samples together,
       ahead of the framer's test for a running trace (section 3.3).
     - Workload run with back-to-back traces started on both parities, no
       trace lost, ``FIGURE phase_gbps`` at 6.4.
   * - 3
     - The wrapped and the unwrapped phase are both kept in 16 bits at the
       same scale. The unwrapped one then equals the wrapped one plus a
       constant and carries no information.
     - serious
     - One 32-bit unwrapped phase per bin at the CORDIC's scale, whose low
       16 bits are the wrapped phase, and ``ph_data`` is a stated 16-bit
       window with a stated overflow rule (interface specification, section
       3.3).
     - Model and bench case with a bin whose phase advances through several
       turns across traces.
   * - 4
     - A sink holds ``st_ready`` low for 16 cycles and high for 15, again and
       again. It keeps to a rule on the longest low interval, yet each FIFO
       gains an eighth of a word every 31 cycles and overflows after about
       500 cycles.
     - serious
     - The sink rules state a longest low interval and a least ready
       fraction over a window, above one half at the worst clock offset, and
       the FIFO depth is derived from both (section 4.2).
     - Bench run with the worst allowed ``st_ready`` pattern and channel
       clocks 1% faster than ``fab_clk``, no word lost.
   * - 5
     - After power-up the macros return unknown data. The first trace
       multiplies by it, the offset loop integrates it and the phase history
       adds to it. All later outputs of the channel are then unknown or depend
       on the power-up contents.
     - serious
     - While unprimed, the reference select returns the sample and the
       offset loop holds, and the first trace after reset stores the
       unwrapped phase equal to the wrapped one. The model does the same
       (section 3.4).
     - Gate-level runs from random and all-ones starts, the four-state reset
       simulation, and the 40,000-cycle netlist run with restarts, each
       matching the model.
   * - 6
     - In scan shift, shifting through the enable bits, the clock-activity
       detectors, the reset synchronizers or the regional reset flops asserts
       asynchronous clears mid-shift and corrupts 12 of the 13 chains.
     - serious
     - With ``test_mode`` at 1, each asynchronous clear comes from
       ``rst_n`` through a multiplexer after its last flop, and the enable
       and detector terms are masked (section 4.6).
     - Scan shift simulation through all chains with a 0101 pattern and the
       channel clocks idle, and the crossings check in ``shift``.
   * - 7
     - A detector that samples ``ch_clk`` in ``fab_clk`` sees a constant at
       equal frequencies. One whose divider the channel reset clears cannot
       release that reset. One without a reset stays unknown.
     - serious
     - A divider cleared only by ``rst_n`` through a separate ``reset_sync``,
       synchronized into ``fab_clk``, present after two changes and lost
       after a derived count, with a restart in about 15 of the 64 cycles
       allowed (section 4.3).
     - Bench runs that stop and restart each channel clock mid-trace, a run
       with all clocks at 10 ns and in phase, and the check that a
       restarted channel accepts a marker within 64 cycles.
   * - 8
     - The partitions fill the west arm up to the die edge. The top has
       no room for the ADC and clock port buffers or the test-clock
       multiplexers, and top signals cannot cross a partition.
     - serious
     - A 40 um top strip along the arm's west edge holds the port buffers
       and each channel's test-clock multiplexer at its port (section 5.2).
     - Floorplan check in continuous integration (strip, pin sides,
       blockages) and the flat insertion and skew check.
   * - 9
     - With the test-clock multiplexer in the top region, ``ch_clk0`` runs
       about 9.3 mm to the multiplexer and back, about 3.2 ns. A top
       budget of 3.0 ns and the 5.1 ns insertion limit fail once the 5%
       derate is added.
     - serious
     - The multiplexer sits at the port (No. 8), and the budget is 2.8 ns at
       the top plus 2.0 ns in the partition, times 1.05, within 5.1 ns
       (section 7.1).
     - Flat insertion and skew check at the slow corner with derates, for
       each domain.
   * - 10
     - In ``shift``, ``scan_clk`` reaches the top's scan-port registers
       through five trees whose insertions differ by about 2.5 ns. The
       port-register arrival rule (0.8 ns at 40 ns) and the 0.7 ns skew both
       fail.
     - serious
     - All five functional trees are built to one insertion target, and the
       ``scan_clk`` legs to the multiplexers are matched (section 7.1).
     - Sign-off timing in ``shift`` and the flat skew check in ``shift``.
   * - 11
     - Eight 16-bit phases fill 128 bits, which leaves no room in the FIFO
       word for frequency, first and last.
     - minor
     - The gather word and the FIFO entry are 132 bits, and ``st_chan``
       follows from the FIFO index (section 4.1).
     - Bench scoreboard check of ``st_first``, ``st_last`` and ``st_freq``
       on each word.
   * - 12
     - The phase macro's access parity follows the framer-to-unwrap latency,
       and one of the accepted CORDIC depths puts all phase reads in write
       slots.
     - minor
     - The phase macro's slot is the toggle combined with the parity of that
       latency (section 3.3).
     - Assertion in the macro wrapper that each access falls in its
       slot, active in all bench runs.
   * - 13
     - The kit's fast view of the macro is at -55 C, not at the cells' -40 C.
     - minor
     - The specification states it, and the fast corner uses that view for
       the macros (section 2).
     - Sign-off timing at the fast corner.
   * - 14
     - At 27,000 or 36,000 cells the partition no longer fits 53% in the
       planned outline.
     - minor
     - No change. The cell limits are twice the estimates on purpose, the
       partition outline is derived from the first synthesis (section 5.1),
       and the die outline joins the limits at RTL freeze.
     - Utilization and channel-width check on each layout, and the size
       check of sign-off.

3 Second review
===============

A second reading of the plan against the requirements gave four more
findings, all serious. Each was checked on the design as it stood, and each
held. They are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - The reference average shifts with rounding towards minus infinity. A
       bin whose I and Q rise from -15 to +15 ADC counts (-240 to +240 in
       reference units) stops up to 2^k - 1 units short: at (113, 113) for
       k = 7 and (233, 233) for k = 3, instead of (240, 240). A falling
       reference converges fully. The model used the same formula, so
       comparisons passed.
     - serious
     - k bits of a 16-bit LFSR are added ahead of the shift, which makes
       the rounding unbiased (interface specification, section 3.3). The
       model follows the same rule.
     - Directed convergence bench on the reference update against the
       absolute target, and the bench comparisons against the model.
   * - 16
     - ``scan_clk`` entered under the top logic and reached the northern
       channel multiplexer over about 4.7 mm, so in ``shift`` the leg plus
       the functional tree exceeded the 5.1 ns insertion limit (5.28 ns flat
       on the first full layout).
     - serious
     - The pin stands at the foot of the strip with two trunks, the legs
       are budgeted at 1.2 ns and the functional trees at 3.4 ns
       (section 7.1).
     - Flat insertion and skew check in ``shift``.
   * - 17
     - A clock stop shorter than the detector's loss time causes no reset.
       The running trace then goes on after the restart, and a marker soon
       after the restart is ignored, against the 64-cycle restart rule.
     - serious
     - The detector's bounds are stated (a stop of 40 ns or less is never
       reported, one of 120 ns or more always is), and software clears the
       channel's enable around any stop that may be shorter (interface
       specification, sections 6.3 and 6.4).
     - The bench's stop run: stops of 30 ns and 150 ns with the enable
       set, of 30, 60 and 80 ns with it cleared, the last two inside the
       band where either outcome is allowed, and of 30, 50, 90 and 150 ns
       with it cleared and set again before the clock returns.
   * - 18
     - The partition had no ``test_mode``, so ``scan_en`` selected the
       regional reset bypass. In a capture cycle the bypass passed the
       region flop's scanned-in value, and a 0 cleared the region before the
       capture edge.
     - serious
     - The partition takes ``test_mode``, which selects the bypass
       (section 3, regional resets).
     - Capture cycle in the scan simulation with the region flops loaded
       with 0 and with 1, whose unloads must agree.

4 Findings from layout
======================

Two faults of the plan showed only in the layout: one in global routing,
one in the flat timing of the routed levels. They are listed in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - The plan brought channel 3's ADC data and clock in at the south end
       of the west edge and north through the 40 um vertical channel, which
       also carries every port of ``u_channel0`` and ``u_channel1`` to the
       top logic. Its two vertical layers give about 166 tracks; 164 nets
       crossed one of its rows and global routing overflowed by 1,909
       tracks.
     - serious
     - Channel 3's pins entered the west edge level with the channel
       between ``u_channel1`` and ``u_channel2``, which leads straight to
       the west pins of the partition under the notch (specification,
       floorplan), and buffers that serve only the top logic stay in its
       region. Since the slot reassignment (section 6) the partition under
       the notch is ``u_channel2``, and channel 2's pins take this route.
     - Global routing with no overflow. The floorplan check holds the pin
       order.
   * - 20
     - With the trees built to one mean and the scan legs matched, the
       block in ``shift`` still spanned 0.80 ns (flat, slow corner): each
       SRAM's clock pin, moved up its branch to lead its read registers,
       skipped a whole leaf stage and led them by 0.28 to 0.49 ns, and the
       trees' windows, from earliest to latest pin, ended up to 0.23 ns
       apart once extracted.
     - serious
     - Each SRAM's clock is padded back to a lead of 0.12 ns over its
       readers, and on the routed top each ``scan_clk`` leg is padded until
       its tree's window ends with the latest one (specification, clock
       insertion).
     - Flat insertion and skew check in ``shift``.

5 Findings from verification
============================

Two gaps in the specification let a mutant of the RTL pass every bench run.
Each was closed in the specification, and the bench's capture run now
catches the mutant.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - The result of a trace that follows a primed one after a gap of one
       to six cycles depended on a slot alignment that the specification
       left open, so the bench ran short gaps only with no loop term
       pending. An alignment stage that delayed the wrong parity passed
       every run.
     - minor
     - Each trace's delay follows from the channel's edges counted from its
       reset release, and the loop sees a gap of g + d₂ − d₁ cycles
       (interface specification, sections 3.4 and 3.5). The model takes
       that gap.
     - Capture run: nine short gaps per channel with loop terms pending,
       odd gaps into both delays, compared bin by bin.
   * - 22
     - The first cycle of a capture run was not stated, and the bench
       released ``rst_n`` early in a ``scan_clk`` cycle. A channel clocked
       on the falling edge of ``scan_clk`` then took the same first sample,
       and a channel whose test clock was inverted at its multiplexer
       passed.
     - serious
     - The first rising edge of ``scan_clk`` after ``rst_n`` rises is the
       first cycle of every domain, and a marker sampled on it is accepted
       (interface specification, section 8).
     - Capture run with ``rst_n`` released after a falling edge and every
       channel's first marker on the next rising edge.

6 Review of the slot reassignment
=================================

In the first layouts the west edge carried the channels in the order 0, 1,
3, 2 (No. 19), against the required channel order. The plan was revised so
that ``u_channel3`` stands at the foot of the west arm and ``u_channel2``
under the notch. The revision was reviewed from the requirements and the
revised plan, with the figures of the earlier layouts, in the same way as
the architecture. No serious fault was found, because each slot keeps its
routes, its multiplexer site and its ``scan_clk`` leg, and only the channel
that uses it changes. One minor finding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - The plan's insertion budget allowed functional trees of
       (2.8 + 2.0) x 1.05 = 5.04 ns from the port. In ``shift`` the
       ``scan_clk`` leg and the multiplexer add about 1.2 ns (4.304 ns in
       ``shift`` against 3.105 ns in ``func``, flat, on the layout of run
       015), so a tree built to that budget reaches about 6.2 ns against the
       5.1 ns limit.
     - minor
     - No change. The specification already budgets the leg at 1.2 ns and
       holds the functional trees to 3.4 ns from the port,
       (1.2 + 3.4) x 1.05 = 4.83 ns (section 7.1).
     - Flat insertion and skew check in ``shift`` at the slow corner, on
       each layout after a floorplan change.

7 Review of the partition clock legs
====================================

Up to release 1.1 the tree builder took each partition's clock pin as a
sink with its view's insertion, and where it merged that pin decided
whether a tree's root stood beside its multiplexer or 3 mm away in the top
logic (run records "Partition views on the sign-off parasitics" and "Flow
parasitics matched to sign-off"). The partition's clock leg is now built
after the tree and apart from it (section 7.1). The change was reviewed
from the requirements and the revised specification alone, by a reviewer
who had no part in it. It found that the change removes the old fault, and
raised the findings below. Findings 24 to 27 were rated serious, and each
is met by the layout or covered by a check that the specification did not
name.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 24
     - The leg's inverters are set by spacing, not by count. An odd count
       would clock a partition on the falling edge, about 5 ns late.
     - serious
     - The leg is built with an even number of inverters, spread evenly,
       and its pads are buffers and delay cells only (section 7.1).
     - Flat timing, insertion and skew per domain: a partition clocked on
       the other edge fails the 0.7 ns skew limit.
   * - 25
     - One long leg sets the common target for all trees, and in ``shift``
       the 1.2 ns ``scan_clk`` leg comes on top, so budgets of 2.8 and
       2.0 ns allow (1.2 + 3.8) x 1.05 = 5.25 ns.
     - serious
     - No change. The functional trees are held to 3.4 ns from the port
       (section 7.1 and No. 23). Flat timing read 2.960 ns in ``func`` and
       4.062 ns in ``shift`` on the layout with the new legs.
     - Flat insertion in both modes at slow, on every layout.
   * - 26
     - The release of ``rst_n`` into each partition's region flops is
       constrained by a maximum delay without a hold check, so removal
       against the partition's clock is never timed.
     - serious
     - No change. Flat timing times recovery and removal into each
       partition's ``rst_n`` against its clock at both corners (removal
       at least 0.783 ns at fast on the new layout).
     - Flat timing's reset rows and its failing input
       (``make check-flat-reset-selftest``).
   * - 27
     - The common target is not a fixed figure, and the front-end
       controller launches ``fe{k}_*`` in its own copy of the clock, so a
       different latency there can break the marker's hold.
     - serious
     - No change. The budgets count from the mean arrival at the block's
       registers, and the top's Liberty views carry the insertion in every
       arc (integration notes, sections 4 and 8).
     - The top Liberty check against flat timing.
   * - 28
     - Pads and the leg's inverters need rows in the strip and in the
       channel between two partitions.
     - minor
     - The channels hold cells already (port buffers, the ``scan_clk``
       trunks). Their width is unchanged.
     - The floorplan check of the channels.
   * - 29
     - "Meet the common insertion target" was not defined.
     - minor
     - Section 7.1 now defines the target and the tolerance of 0.04 ns.
     - The clock balance report of each layout.
   * - 30
     - The tree builder could take the leg's first stage as a sink.
     - minor
     - The leg is built after the tree (section 7.1).
     - The probe of run 027, in which 0.1 ns more in the views left every
       tree unchanged.
   * - 31
     - Channel 2's leg runs 2.5 mm beside the outputs of ``u_channel1``,
       which switch in another clock, and no derate covers coupling.
     - minor
     - None. The leg's coupling is 0.81 fF of 199 fF in the sign-off
       extraction. At Miller factors of 2 and 0 it moves channel 2's
       insertion by 3 ps at most and no worst hold (run 030).
     - ``make leg-coupling``, a study on the signed-off layout.
   * - 32
     - Minimum pulse width at the macros behind eight more stages.
     - minor
     - None needed. Sign-off's slack check includes pulse width.
     - Sign-off, slack check.

8 Review of the clock multiplexer selects
=========================================

From release 1.2.1 a buffer beside each clock multiplexer drives its select
(section 7.1). The change was reviewed from the requirements and the
revised specification alone, by a reviewer who had no part in it. The
reviewer found the buffers harmless to function and raised the findings
below. Findings 33, 34 and 38 were rated serious.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 33
     - ``test_mode`` changing while clocks run can cut a clock pulse at the
       plain multiplexers, and leaving test with ``rst_n`` high keeps what
       the chains shifted into the reset synchronizers.
     - serious
     - The integration notes (section 5) now say that ``test_mode``
       changes only with ``rst_n`` low and the clocks stopped, and that
       ``rst_n`` is released after ``test_mode`` returns to 0. The fault
       predates the change.
     - The chip reset run enters and leaves test by the rule, with every
       scan flop shifted full of random values on the netlists. The bench
       has no delays, so a cut pulse cannot show, and no run breaks the
       rule (run 031).
   * - 34
     - A timer that reads the held select's edge must be missing the case
       analysis, and would then also pass ``scan_clk`` into ``func``.
     - serious
     - No change. Every timing session reads the mode's case analysis, and
       the open timer still takes a held select's transition into the
       output's (run 029, where disabling the select's arcs alone brought
       flat timing to the model within 0.5 ps).
     - The top Liberty check against flat timing.
   * - 35
     - The same net drives the reset bypass multiplexers, 13 at the top and
       3 in each partition, so reset timing could differ between views and
       flat timing in the same way.
     - minor
     - No change. The merged transition only lengthens late paths there,
       so flat timing and sign-off read recovery pessimistically, and
       removal takes the smaller transition.
     - Flat timing's reset rows.
   * - 36
     - Where the buffer is made and how it is kept is not stated, and
       buffer removal could take it out.
     - minor
     - The top's ECO inserts it at the multiplexer's place, named
       ``select_buffer_<multiplexer>``, and marks it do-not-touch before
       any repair. The ECO stops with an error where a multiplexer or its
       select net is missing.
     - Not covered by a check of the final netlist. The top Liberty check
       fails if a select is left slow again.
   * - 37
     - Nothing measures the 0.1 ns edge, since ``test_mode`` is constant in
       both modes.
     - minor
     - Measured once at slow on the layout of run 029: 0.077 to 0.089 ns
       at the five selects, and each output equal to its clock input's.
     - The top Liberty check, which fails if the two timers read different
       clocks again.
   * - 38
     - An integrator who leaves ``test_mode`` untimed sees a data path into
       five clock roots.
     - serious
     - The hand-off SDC of each mode holds ``test_mode`` and ``scan_en`` by
       case analysis, and the integration notes (section 5) say so now.
     - The hand-off SDC check.
   * - 39
     - A select buffer stuck at 1 is not found by scan, as ``test_mode`` is
       1 throughout.
     - minor
     - None needed. Its domain then runs on the idle ``scan_clk`` in
       ``func``, which any functional test finds.
     - Sign-off's fault check, on the final netlist.
   * - 40
     - The specification did not say which layout gave 0.9 pF, and ran its
       facts into one sentence.
     - minor
     - Section 7.1 now cites run 028 and is written in short sentences.
     - None needed.

9 Review of the dropped-word flags
==================================

Release 1.3 adds the ``DROP`` register by an ECO on the routed top
(section 4.5 and section 12). The plan of the change was reviewed first,
which gave findings E1 to E5. The revised specification was then reviewed
from the requirements and the specification alone, by a reviewer who had no
part in it, which gave findings R1 to R9. E1 and E2 were rated serious, and
so was R1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - With a four-phase handshake, a drop that comes after firmware's
       clear merges into the running handshake, and the flag stays 0.
     - serious
     - Each drop inverts a toggle in the channel clock, and each change of
       the synchronized toggle sets the flag; no acknowledge is needed.
     - Backpressure run: drops every eight channel cycles with a clearing
       write between two drops, after which the second sets the flag again.
   * - E2
     - At a channel reset's assertion the write pointers and their
       synchronized copy clear at different instants, so the combinational
       ``full`` can read 1 while ``word_valid`` is 1, and a flop that the
       channel reset does not clear takes a false drop or goes metastable.
     - serious
     - The term that feeds the toggle is the register ``drop``, which the
       channel reset clears, so its assertion can only lower it.
     - Backpressure run: an enable reset in mid-trace after an odd number
       of drops, after which ``DROP`` reads 0; stops and enable reset runs:
       ``DROP`` read after lost-clock and enable resets. The fault that
       clears the toggle by the channel reset fails the backpressure run.
       A toggle fed from the combinational compare is not caught: the
       simulation has no delays, so ``full`` shows no glitch.
   * - E3
     - Drops cannot come in consecutive cycles; eight channel cycles is the
       fastest case, which the latency must be derived for.
     - minor
     - Section 4.5 derives the latency and the toggle's hold time from one
       word every eight channel cycles at 9.9 ns.
     - Backpressure run: a drop every eight cycles at 9.9 ns, each flag
       set within the derived latency.
   * - E4
     - New flops on existing leaf buffers slow those leaves' other sinks,
       so hold paths left a few picoseconds above zero can fail.
     - minor
     - The ECO times the whole top in both modes against the start,
       endpoint by endpoint, repairs each endpoint that moved under
       0.05 ns with hold buffers only, and fails if one is left.
     - The ECO's check step; sign-off slack and flat timing at the ECO
       level.
   * - E5
     - The routed top has fillers in its free sites, so new cells can only
       go where fillers are taken out.
     - minor
     - The ECO takes the fillers out, puts back under their names those
       that no new cell covers, and lists the others in its record.
       Sign-off's frozen check does not count fill cells and refuses them
       as exceptions that match no change, so they are not listed there.
     - The frozen check (placement: no start cell moved or removed) and
       the ECO's record of the fillers taken out.
   * - R1
     - No listed run produces a drop, so the new logic has no test and its
       mutants survive.
     - serious
     - The bench gained drops: chosen channels lose words to a sink that
       breaks the rules, and the scoreboard expects exactly those losses.
     - Backpressure, chip reset and in-phase runs; mutants at the ECO
       level.
   * - R2
     - A channel clock that pauses right after a drop edge delays the
       toggle, so a latency counted from the drop edge is broken.
     - minor
     - The latency now counts from the toggle edge, the first channel edge
       after the drop edge, and the specification says that an unreported
       stop only delays the flag.
     - Backpressure run: a clock stop of 200 ns after the toggle edge,
       before the flag can set.
   * - R3
     - A clearing write near the set cannot be placed in the set's cycle
       by a test, and its outcome in the edges around it was unstated.
     - minor
     - The interface specification gives the earliest and latest set edge
       and the outcome of a clear before and after the set, and asks
       firmware to write back only the bits that it read as 1.
     - Backpressure run: clearing writes that end in the cycle in which
       the flag sets, and after it.
   * - R4
     - The drop edge had no derivation, and the partition's latency table
       sums to one cycle less than its text.
     - minor
     - Section 4.5 derives the drop edge from the partition's ``ph_valid``
       and the gather's word register. The bench learns each trace's
       alignment delay from the stream. A probe of the patched RTL found
       the drop edge one channel edge earlier than release 1.3's documents
       gave (the 29th, not the 30th); the documents were corrected after
       the release, and the bench, which counts from the later edge, still
       finds each flag within its deadline.
     - Backpressure run, which derives each drop edge from the measured
       alignment of its trace.
   * - R5
     - A channel reset that clears ``drop`` near a channel edge can make the
       toggle metastable, which the specification denied.
     - minor
     - Section 4.5 now says so: the toggle resolves within the channel
       cycle to either value, which the interface specification allows for
       a drop at a channel reset's assertion, and the synchronizer takes
       the resolved value.
     - Not covered by a simulation, which has no metastability.
   * - R6
     - The toggle's crossing into ``fab_clk`` had no constraint or
       crossing entry.
     - minor
     - A constraint file of the ECO gives it the maximum delay and hold
       exception of every single-bit crossing (section 9), and sign-off's
       crossing list names it.
     - Sign-off's crossings, exceptions and constrained checks at the ECO
       level.
   * - R7
     - The scan section referred to a section 12 that did not exist, and
       the coverage cost was not stated.
     - minor
     - Section 12 now states the method, the bounds and the scan coverage.
     - None needed.
   * - R8
     - Whether a read returns the flags before or after the data phase's
       clear was ambiguous.
     - minor
     - The read data register takes the flags with the cycle's set and
       clear at the edge that ends the address phase, the value at the
       start of the data phase.
     - Backpressure run: ``DROP`` read in every cycle around the drops and
       the clearing writes.
   * - R9
     - The scan section's new sentence read as if it applied to the
       capture cycle, and did not say how the new registers behave after
       ``rst_n`` in test mode.
     - minor
     - The sentence moved after the capture paragraph and says that the
       registers are unknown after a shift or a capture until ``rst_n``.
     - Chip reset run, which reads ``DROP`` and ``ID`` in the first cycles
       after leaving test mode by the rule.
