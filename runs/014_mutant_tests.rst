.. ===========================================================================
.. 014_mutant_tests.rst : stronger bench checks against surviving mutants
.. ===========================================================================

===========================================
Run 014: bench checks for surviving mutants
===========================================

Runs 011 and 012 left ten surviving mutants between the two levels. The
top bench (``tb/pendant_demod_tb.sv``, which the partition bench shares)
gained two checks, written from the specification:

- an idle-cycle check in every run: ``st_valid`` must not be low in a cycle
  in which a delivered word surely waited (interface specification, section
  5.2; design specification, section 4.2);
- in run ``inphase``, one stall of ``st_ready`` beyond the sink rules for a
  channel streaming alone: 61 cycles for channel 1 and 40 for channel 2, in
  which the eight-word FIFO (interface specification, section 5.3) must lose
  no word. The stall length was chosen on a scratch build: 58 to 64 cycles
  pass on the RTL and fail on the read-pointer mutant; 66 and more lose a
  word on the RTL too, as the FIFO's depth allows.

``signoff run signoff/pendant_demod.toml --only lock,design,bench,mutants
--out build/fn_013`` on the changed bench: bench 20 of 20 items PASS (12
runs), mutants all 90% (27 of 30, was 26) and control 100% (20 of 20, was
19). The partition's mutants, run on a copy with the same bench, stayed at
26 of 30 and 19 of 20.

Survivors and why no port-level check sees them (reasoned from the RTL and
the specification; these mutants were not run one by one by hand):

=============================================== ===============================================
Mutant                                          Reason
=============================================== ===============================================
reset_region ``test_mode`` stuck at 0 (part.)   the retimed flop is 0 only after ``rst_n`` was
                                                low, which has cleared the region already; only
                                                a scan load shows it (the scan capture
                                                simulation of the netlist covers the bypass)
``u_phase.enable`` stuck at 1 (partition)       adds reads in idle cycles whose data is never
                                                used; the wrapper's slot assertions would see
                                                it, but the mutation runs drop assertions
offset loop saturation bit 0 (partition)        the saturation cannot be reached: the rotated
                                                sum stays under 2^26
``u_product.out_valid`` never reset (part.)     flushed by the reset synchronizer's edges; a
                                                stray bin in test mode is overwritten in the
                                                gather before a word forms
``u_loop.mid_valid``, ``out_first`` never reset as above; ``ph_first`` is free while
                                                ``ph_valid`` is 0 (interface specification 3.6)
slot_align ``~read_slot`` inverted              flips the parity of every trace alike, so reads
                                                and writes never collide; alignment is not
                                                visible at the ports (interface specification
                                                3.5)
clock mux of channel 1, test clock inverted     a scan-clock path: in test mode channel 1
                                                captures on the other edge, which changes only
                                                latency, left open by the specification
=============================================== ===============================================

These stay listed as weaknesses of the benches.

With the changed bench, ``signoff run ... --only coverage`` passed at the
top (lines 100%, branches 98.4%; ``--out build/cov_014``), and ``--only
bench,coverage`` passed at the partition (bench 15 of 15 items; ``--out
build/cov_014c``).
