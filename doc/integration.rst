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
control. Its outline is an L inside a bounding box of 4,960 by about 3,260 um.
The northeast part of that box, the notch, is left free for the optical
front-end controller. Signals use Metal1 to Metal5 and the supply uses
TopMetal1 and TopMetal2 over the whole L. No chip wiring may cross the block.
The ports and registers are specified in the Pendant-DEMOD interface
specification, and the floorplan in the Pendant-DEMOD design specification
(section 5).

2 Hand-off views
================

The Makefile builds the views from a clean checkout, under ``build/``. None is
committed. The views handed over are listed below.

==================== ============================================================ ==============================
View                 Content                                                      Corners or modes
==================== ============================================================ ==============================
GDS                  merged layout of the top, the four partitions and the 20
                     SRAM macros
LEF                  abstract of the top: outline, pins, obstructions, supply
                     pins on TopMetal2
Liberty              timing model of the top, each corner written in a session    ``slow_1p08V_125C``,
                     of its own, from constraints without a driving cell          ``typ_1p20V_25C``,
                                                                                  ``fast_1p32V_m40C``
Netlist              final Verilog of ``pendant_demod`` and ``demod_channel``
SPEF                 parasitics of each level, for flat timing                    slow, typical, fast
SDC                  constraints of each level and mode, in ``constraints/``      ``func``, ``shift``
Simulation log       the 40,000-cycle netlist run with sixteen channel stops
Sign-off reports     the report of the sign-off command for each level
==================== ============================================================ ==============================

The netlist instantiates ``demod_channel`` four times and the SRAM macro
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` five times in each partition. Chip LVS
uses the netlists of the cells and the macro from the kit. The README states
whether the delivered database has passed sign-off, and the run records
(``runs/``) hold its figures.

3 Outline and pins
==================

The pins of the block lie on three sides, as listed below. Within the west edge
the pins of channels 0 to 2 lie beside their partitions, from channel 0 in the
north, and those of channel 3 between channels 1 and 2, level with the channel
between those partitions.

========================== ================================================================ ==============================
Side                       Pins                                                             Connects to
========================== ================================================================ ==============================
West edge                  ``ch_clk{k}``, ``adc{k}_i``, ``adc{k}_q``                        ADC pads
Notch, west edge           ``fe0_*``, ``fe1_*``, ``fe2_*``                                  front-end controller
Notch, south edge,         ``fe3_*``                                                        front-end controller
east end
South edge, east half      ``st_*``, ``ahb_*``, ``fab_clk``, ``rst_n``, ``scan_clk``,       stream sink, AHB-Lite bus,
                           ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``            clock, reset and test control
========================== ================================================================ ==============================

The notch is about 2,480 by 1,690 um. The block places no cell, wire or pin
inside it, and the block floorplan holds a placement and routing blockage there
on all layers. The size in the LEF is the bounding box, and the chip placement
must therefore allow the front-end controller to overlap that box in the notch.

4 Clocks and port timing
========================

The block has six clock inputs, all asynchronous to each other. Each of the
five functional clocks passes a test multiplexer at its port, and ``scan_clk``
replaces them all while ``test_mode`` is 1.

========================== ========= ======================================================
Clock                      Frequency Source
========================== ========= ======================================================
``ch_clk0`` to ``ch_clk3`` 100 MHz   forwarded by ADC k through a pad, may stop at any time
``fab_clk``                100 MHz   the fabric clock of the chip
``scan_clk``               25 MHz    the test controller of the chip, in scan shift only
========================== ========= ======================================================

The ADC data window is stated at the pins of the block, against ``ch_clk{k}``
at its pin (interface specification, section 2.2). The block absorbs its clock
insertion inside. The chip routes from the ADC pads to the west edge must
therefore keep the clock and its data matched, because any skew between them is
taken from the timing of the ADC and not from that of the block.

The budgets of all other ports count from the mean arrival of the clock at the
registers of the block, which lies up to 5.1 ns after the clock pin. The
Liberty view carries this insertion in its arcs, and the chip closes these
paths with the views. The front-end controller launches ``fe{k}_*`` on
``ch_clk{k}``, and the stream sink and the AHB-Lite master run on a ``fab_clk``
tree balanced to the insertion of the block. The port budgets assume a driver
no weaker than ``sg13g2_buf_4`` at each input and a load of at most 10 fF at
each output.

A channel clock may stop and restart at any time, but it must do so without
runt pulses, because each high and low phase must meet the minimum pulse widths
of the cells and macros that the Liberty views state. The front-end controller
needs each ``ch_clk{k}`` from the same source as the block.

5 Reset and enable sequence
===========================

``rst_n`` is asynchronous and active low. A low pulse resets the whole block
whether or not the clocks run. It may rise at any time, and each domain
releases it through a synchronizer of its own. The channels leave reset held,
because the enable bits of ``CTRL`` reset to 0. Software brings the block up
over AHB-Lite in the steps below.

=== =========================================================================
No. Step
=== =========================================================================
1   Wait until the fourth ``fab_clk`` cycle after ``rst_n`` rises. A transfer
    before then is answered OKAY and has no effect.
2   Read ``ID`` (0x50444D31).
3   Write ``CFGk`` for each channel that is used. A write while the channel
    is enabled gets an ERROR response and changes nothing.
4   Set the bits of the channels in ``CTRL``. A channel with a running clock
    accepts a marker within 64 of its clock cycles.
5   Check ``STATUS`` for clock present and trace running.
=== =========================================================================

To change the configuration of channel k, clear its bit in ``CTRL``, write
``CFGk`` and set the bit again. Clearing the bit cuts the running trace, and
its words that have not reached the stream's output register are dropped. When
an ADC clock stops, the block resets that channel by itself and restarts it
within 64 cycles of the clock returning, and no write is needed. ``STATUS``
shows whether each clock is present.

6 Power
=======

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins are
horizontal TopMetal2 straps over the whole L, and each strap must be joined to
the chip grid. The specification allows a static drop of 3% per rail from these
pins to all cells, shared as 1.0% in the top level and 2.0% in the partitions.
The drop of the chip grid up to the block pins is outside that share and
belongs to the chip budget. The power and drop of the block with the activity
of the workload run at the typical corner are in the run records.

7 Scan
======

The block has 13 scan chains, each within one clock domain (Pendant-DEMOD
design specification, section 10). Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Shift uses ``test_mode`` and ``scan_en`` at 1 and ``scan_clk``
at up to 25 MHz, with ``rst_n`` held high, since in test mode ``rst_n`` clears
all registers directly. The channel clocks may be idle. The scan ports are
timed in the mode ``shift`` of the block constraints, and the chain lengths are
in the scan report of the layout run. Scan shift is verified by simulation
through all chains. No capture mode and no test patterns are part of the
hand-off. In functional operation ``test_mode`` and ``scan_en`` must be 0.

8 Tasks of the chip integrator
==============================

The chip integrator is expected to do the following:

* place the block with the front-end controller in the notch, the ADC pads
  to the west and the stream sink and bus to the south,
* route each ``ch_clk{k}`` and its ADC data from the pads with matched delay,
  and give the front-end controller the same ``ch_clk{k}``,
* time ``fe{k}_*``, ``st_*`` and ``ahb_*`` at chip level with the block's
  Liberty views, or flat with its netlists and SPEF, at the slow and fast
  corners,
* balance the chip ``fab_clk`` tree to the insertion of the block,
* join each TopMetal2 supply strap to the chip grid, within the drop budget
  of the chip,
* route no chip signal over the block,
* connect ``rst_n``, the test pins and the 13 scan chains to the reset and test
  control of the chip, with ``test_mode`` and ``scan_en`` at 0 in functional
  operation,
* read the sign-off reports of the block and the netlist simulation log that
  come with the views.
