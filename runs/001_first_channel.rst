.. ===========================================================================
.. 001_first_channel.rst : first channel RTL to GDS
.. ===========================================================================

=================================
Run 001: first channel RTL to GDS
=================================

The first channel RTL (working tree, before it was committed) was
synthesized and laid out with the kit's own LEF and Liberty from
``libs.ref``.

Synthesis gave 14,809 cells, 2,016 of them registers, and estimated the
10 ns clock met by 0.02 ns. Placement found 1.2 to 1.5 ns of setup slack,
and the flow reached GDS with the results below.

============ ========= ========= ========= ========= =====
Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC
============ ========= ========= ========= ========= =====
Placement    1.485     0         -0.576
Clock tree   1.469     0         0.101
Global route 1.508     0         0.100     0
Route        1.047     0         0.085               0
============ ========= ========= ========= ========= =====

The band came out at its minimum of 151.12 um, since the synthesized cell
area (218,802 um2 after buffer removal) needs only 142 um at 53%.

The early sign-off run could not read the placed DEF: the DEF names the via
rule ``viaTop1Array`` of the kit's technology LEF, and sign-off reads the
flow platform's copy of the kit, whose rule is ``viagen56``. The two LEFs
also differ in the TopMetal1 pitch, and the Liberty files differ as well.
The flow now reads the platform's LEF, Liberty and GDS, which are the views
sign-off reads.
