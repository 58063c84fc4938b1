.. ===========================================================================
.. 005_top_shift_eco.rst : scan-shift hold on extracted wires
.. ===========================================================================

===========================================
Run 005: scan-shift hold on extracted wires
===========================================

Layouts E to H followed run 004 on the same RTL and partition views. With
the trunk nets renamed, sign-off still found hold misses in scan shift
between the trees, and the flow's own timing did not show them.

1 Cause
=======

A session of the router on the routed layout of E, with its own extracted
SPEF, reproduced sign-off's worst shift hold path (-0.558 ns against
-0.507 ns at sign-off). On the same layout its wire estimates, from
placement or from global routes, gave the mean arrivals listed below
(ns, slow corner, functional mode).

========= ========= ============ ==========
Clock     Extracted From         From
                    placement    global route
========= ========= ============ ==========
ch_clk0   3.39      4.17         4.13
ch_clk1   3.36      3.70         3.67
ch_clk2   3.51      3.65         3.67
ch_clk3   3.10      3.29         3.61
fab_clk   3.49      3.31         3.72
========= ========= ============ ==========

The estimates price the millimetres of tree between the strip muxes and the
top logic up to 0.8 ns over their extracted delay, so trees balanced on
estimates are not balanced. Setting the clock wire values or the clock
layers changed the estimate too little to serve. In function the five
clocks are asynchronous and nothing depends on the balance; in shift every
crossing between two trees becomes a timed path, and the derates act on
about 6 ns of unshared latency.

2 Repair
========

A stage after detailed routing (eco.tcl) reads the routed stage's SPEF,
switches to the shift constraints, repairs hold there and routes the
changed nets again. The table below lists what each try left at
sign-off's slack and electrical checks.

======= =========================================== ================================
Layout  Change                                      Sign-off
======= =========================================== ================================
F       shift hold repaired in the tree stage,      shift hold -0.507 ns
        on estimates
G       ECO on extracted wires                      shift hold met; func setup
                                                    -0.845 ns behind ahb_haddr,
                                                    2 loads over 300 fF
H       ECO leaves port paths out                   16 scan_in ends -0.241 ns,
                                                    1 load of 315 fF
======= =========================================== ================================

In G the ECO put hold buffers behind AHB inputs that meet hold in shift
narrowly, which cost their functional setup; that session cannot see the
functional mode. H left all ports out, and the scan inputs then missed. The
next layout repairs the scan ports but no data port, and repairs slew and
load with a 10% margin after the hold buffers.
