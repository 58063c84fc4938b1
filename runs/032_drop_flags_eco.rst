.. ===========================================================================
.. 032_drop_flags_eco.rst : the drop_flags ECO on the development build
.. ===========================================================================

==========================================
Run 032: the drop_flags ECO, development
==========================================

Release 1.3 adds the ``DROP`` register and the new ``ID`` by an ECO on the
routed top of release 1.2.2 (design specification, sections 4.5 and 12).
This run built the ECO on the development build, whose layouts equal
release 1.2.2's, and judged the ECO level with the sign-off command and the
own checks. It decided the layout method below.

The change
==========

The RTL patch adds 25 registers. Synthesis of the patched top gives 9,851
cells against the frozen top's 9,823, with its own gate names, so its netlist
cannot be copied into the routed database by name. The ECO script builds the
logic instead from 25 plain flops and 57 gates, joined by query to the frozen
registers, the AHB-Lite port buffers, clock leaves with a sink to spare and
the reset nets of each domain. Sign-off proves the result equal to the
patched RTL's netlist and to the patched RTL.

Three attempts failed before the method held:

- The legalizer moved new cells up to 1,057 um, since they belonged to no
  group and the top logic's region excluded them. Every new cell now joins
  the region ``top_logic``, and starts on the nearest of its neighbours.
- The first shift hold repair resized 54 placed cells and reopened 480 nets.
  The repair now sees every placed cell as do-not-touch, and adds buffers
  only.
- It then still buffered the ``fe0_freq[0]`` port net, which no moved
  endpoint needs, and the region took that buffer 1.9 mm away: the
  functional setup of ``fe0_freq[0]`` fell from 1.70 to 0.94 ns. Every net
  but those into the moved endpoints is now kept from the repair, and a
  buffer joins the region only where it drives a cell of it.

The layout change
=================

The ECO runs as six saved sessions, 90 s in all. Its record
(``build/pendant_demod_drop_flags/reports/drop_flags.summary.txt``)::

    cells_added 86
    hold_buffers 4
    cells_resized 0
    cells_moved 0
    start_nets_routed_again 84
    start_fillers_taken_out 205

No functional endpoint moved under 0.05 ns. In shift, four new endpoints
did, the toggles' first synchronizer stages and one flag, and four hold
buffers repaired them::

    hold u_registers.u_drop_sync.stage[0][3]$_DFF_PP0_/D -0.0546
    hold u_registers.u_drop_sync.stage[0][1]$_DFF_PP0_/D -0.0281
    hold u_registers.u_drop_sync.stage[0][0]$_DFF_PP0_/D  0.0296
    hold u_registers.drop_flags[0]$_DFF_PP0_/D           0.0346

The check session then times the final layout against the start::

    func worst_setup_ns 1.0407 worst_hold_ns 0.0732 moved_under_margin 0
    shift worst_setup_ns 3.7066 worst_hold_ns 0.0732 moved_under_margin 0

The worst functional setup is now the AHB read path through the new
multiplexer (1.04 ns, was above 1.70 ns). The worst hold is that of a new
register.

The fillers taken out are listed in the record, not as exceptions of the
frozen check: that check does not count fill cells, and refused five of them
as exceptions that match no change (``frozen: listed: 5 frozen.except names
that match no change``).

Sign-off of the ECO level
=========================

The whole configuration ran once on this build (``signoff run
signoff/pendant_demod_drop_flags.toml``, started 22:32). Every check that
finished passed but one::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    ERROR lvs          10 of 11 items passed
            error inside/demod_channel: nothing shows that this macro is
            clean: give its SPICE as netlist, or give its gds and sign that
            off first

The partition's sign-off folder of this build was stale, so LVS could not
take the partition as clean, and the deck then ran flat through all four
partitions: after 60 minutes it was still deriving layers (22 GB), where the
release 1.2.2 top's deck took three minutes. The run was stopped, and
``drc``, ``levels``, ``faults`` and ``record`` did not run here. ``make
signoff`` judges the partition first, as the release does.

The development run gave setup 0.994 ns and hold 0.066 ns with the first
layout (87 cells, before the repair fix), and the checks above on the final
one (86 cells). The figures of record were then written by ``signoff run
... --record --only bench,size,placement,routing,power,slack,constrained,exceptions``.

Mutants and coverage on the patched RTL: 29 of 30 mutants caught (96.7%),
20 of 20 control mutants (100%), the survivor in ``offset_loop.sv`` as at
the top (not the new logic); lines 100%, branches 98.5%.

Own checks
==========

On the ECO'd top of this build: scan shift through all 13 chains (PASS, the
chains unchanged), floorplan (PASS), four-state after reset on the patched
RTL and netlist (PASS, ``DROP`` included), antenna with the stricter deck
(31 rules, 0 violations), the 40,000-cycle run with sixteen stops (BENCH
PASS) and its failing input (fails as it must), and flat timing::

    func   slow  hold           0.249
    func   slow  setup          0.892
    func   slow  fab_clk                  2.747     0.054     473
    func   fast  hold           0.061
    shift  slow  scan_clk                 4.046     0.362   13745
    shift  fast  hold           0.071
    flat_timing: PASS

Flat timing ran on the first layout's sign-off parasitics (87 cells).
