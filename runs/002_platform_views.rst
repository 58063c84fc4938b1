.. ===========================================================================
.. 002_platform_views.rst : channel on the platform views, to GDS
.. ===========================================================================

==============================================
Run 002: channel on the platform views, to GDS
==============================================

The channel RTL of commit c3bfa7b was laid out on the flow platform's copy
of the kit views, which sign-off reads. The whole flow, synthesis to GDS and
views, took 51 s at 4 threads, and a second run gave the same numbers.

1 Floorplan
===========

The die is 2,403.36 x 839.16 um and the core 2,384.16 x 824.04 um. The
synthesized cell area of 223,413 um2 needs a band of 142 um at 53%, so the
band takes its minimum and is 151.12 um. Standard cells fill the band and
the pocket under the phase SRAM.

2 Results
=========

The figures of each stage are listed below; those after routing are timed
on extracted wires.

============ ========= ========= ========= ========= =====
Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC
============ ========= ========= ========= ========= =====
Placement    1.082     0         -0.585
Clock tree   1.213     0         0.100
Global route 1.155     0         0.100     0
Route        1.182     0         0.096               0
============ ========= ========= ========= ========= =====

Global routing used 18.3% of the tracks, with the tightest gcell at 91%.
The tree has a latency of 1.07 to 1.21 ns and 141 ps of skew by the tree
builder (255 ps by the timer, derates included). Each SRAM clock pin sits one
buffer up its branch and arrives 0.23 to 0.26 ns before its earliest read
register at the slow corner. The router left no violations, and no antenna
faults remained after global routing.

The worst setup path runs from the SRAM read of ``u_store.u_ref1`` to a
bank register (1.18 ns of slack): it is the 7.4 ns clock-to-output of the
macro. The worst hold ends are writes into the SRAMs (0.096 ns at the fast
corner), held at the repair margin of 0.1 ns.

3 Sign-off
==========

The early run on ``place.def`` passed sdc, constrained and exceptions
(SIGNOFF PARTIAL). The layout and timing groups then passed on the final
DEF and GDS, with the figures below.

=========================== ===============
Figure                      Value
=========================== ===============
Setup slack, func slow      1.118 ns
Hold slack, func fast       0.081 ns
Setup slack, shift slow     5.770 ns
Hold slack, shift fast      0.121 ns
Clock skew                  0.251 ns
Port skew                   0.154 ns
Cell area                   291,975 um2
Placed cells                18,525
Power                       37.99 mW
IR drop                     0.19%
Router violations           0
=========================== ===============

Sign-off takes the core as the bounding box of the rows (446.04 um high),
since the rows under the macros are cut, so its utilisation figure reads
152%. The placement check passed.

The logic group passed size (14,444 logic cells of 36,000 planned),
structure, equiv and rtl, where 123 of 7,696 compare points rest on random
cycles. Its crossings check first failed: the reset scheme wants a
synchronizer of two stages or more, and each region of the partition
retimes the already synchronized rst_n in one flop. The [[crossing]] entry
of rst_n now names it with scheme ``other`` and that reason, and crossings
passed. The decks group passed DRC (588 s) and LVS (209 s), with the SRAMs
taken as black boxes.

A whole run (``make signoff-channel``) then passed 27 checks. Two failed:
mutants, where the bench caught 24 of 30 mutants (80%, against 85%), and
record, since ``runs/signoff.csv`` has no row for the partition yet.
