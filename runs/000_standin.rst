.. ===========================================================================
.. 000_standin.rst : channel flow tried on a stand-in netlist
.. ===========================================================================

===================================
Run 000: flow on a stand-in netlist
===================================

The channel RTL was not there yet, so the layout scripts were tried on a
scratch netlist with the partition's ports and five SRAMs under the wrapper
hierarchy of the plan (5,683 cells, 317 registers). The netlist is not
committed. The run went to GDS and settled how the flow works, not how the
channel closes.

Results are listed below. The stand-in's own multiplier sits right behind
an SRAM read, so its setup miss is expected. The route figures were taken
before extraction was brought to timing (see below) and hold no wires.

============ ========= ========= ========= ========= =====
Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC
============ ========= ========= ========= ========= =====
Placement    -2.497    -164.2    -0.626
Global route -2.266    -132.1    0.100     0
Route        -1.874    -89.4     -0.590              0
============ ========= ========= ========= ========= =====

Faults found and mended in the scripts:

* The scan stitch needs a tie cell of its own on each scan output, so
  synthesis ties each port separately, and it needs ``REPORTS_DIR``.
* Pin regions take the edges ``left`` and ``right``, not compass names.
* A core grid of Metal1 rails with Metal5 straps stopped the grid generator
  with PDN-0179: Metal5 runs parallel to the rails, so nothing joined them.
  Metal4 straps now carry the rails up to Metal5.
* The tree is built of inverters, so the SRAM clock pin is moved up its
  branch to the nearest net of the same polarity, two stages here.
* The layout tool's ``extract_parasitics`` leaves timing without wires until
  the extraction is written to SPEF and read back. Without that, the route
  report showed a hold miss of 0.59 ns into the SRAMs that was not there.
* ``save_image`` writes the picture only without ``-gui``.
