.. ===========================================================================
.. 020_check_failures.rst : failing inputs of three own checks
.. ===========================================================================

=========================================
Run 020: failing inputs of the own checks
=========================================

The scan shift, four-state reset and floorplan checks had been seen to fail
on bad inputs when they were written, but no target repeated it. Three
targets now do, each on a damaged copy of a real input, and each must fail
with the check's own message:

============================  ==========================================  ================================
Target                        Bad input                                   Where it runs
============================  ==========================================  ================================
``check-scan-selftest``       routed partition netlist, one scan input    ``make signoff``
                              tied low
``check-reset-x-selftest``    ``st_valid`` cleared to an unknown value    ``make ci`` and ``make signoff``
``ci-floorplan-selftest``     placed partition DEF, ``u_ref0`` turned     ``make ci``
                              to FS
============================  ==========================================  ================================

Run at commit 079eff0 with the Makefile change on run 015's layouts, each
target failed its check as it must::

    SCAN SHIFT FAIL 1 problems
    SCAN CAPTURE FAIL not run, the chains do not shift
    RESET X FAIL 23 unknown values
      FAIL  macro u_ref0           MX FIRM at (10.02, 536.72), north row wants R0

The flat timing check was seen to fail on real layouts in runs 008, 010 and
011, and has no scripted failing input. The 40,000-cycle netlist run has
none either; its bench's checks are the same as the function bench's, whose
mutants are caught as the sign-off reports.
