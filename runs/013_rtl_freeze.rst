.. ===========================================================================
.. 013_rtl_freeze.rst : RTL freeze
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen as it stands at commit a95f342 (``rtl/`` and
``designs/`` have not changed since). After this point an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Reasons the RTL was held ready:

- Both levels gave SIGNOFF PASS on it (partition run 011, top runs 011b and
  012), with line and branch coverage of 100% and 97.9% (partition) and
  100% and 98.4% (top), coverage in CI (``make ci-function``), and no
  coverage exclusion.
- The open item, the scan clock's flat skew in ``shift``, lies in the top's
  clock trees and the partition's SRAM clock pins, not in the RTL.
- The surviving mutants are answered in the benches, not the RTL.

Figures at freeze:

=================================== ===========================================
Item                                Value
=================================== ===========================================
Cells, partition (synthesized)      14,926 (sign-off ``synth_cells``, run 011)
Cells, top (synthesized)            9,785 (sign-off ``synth_cells``, run 012)
Partition standard-cell area        228,217 um² synthesized (1,547,948 um² with
                                    the five SRAMs of 1,319,731 um², synthesis
                                    statistics of run 011's build)
Partition outline at 53%            2,403.36 x 880.74 um (floorplan from the
                                    synthesized area; routed rows 51.9% full)
Die outline                         4,966.56 x 2,778.30 um
``CORDIC_STAGES``                   15 (the RTL's default)
=================================== ===========================================
