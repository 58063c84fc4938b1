# Pendant-DEMOD

Pendant-DEMOD is the four-channel frequency-hopping coherent phase demodulator
of a fiber-sensing interrogator, built in IHP SG13G2. Each channel takes 12-bit
I/Q samples at one range bin per cycle of its own stoppable 100 MHz ADC clock,
removes the hop-induced phase with an offset tracking loop against per-bin
reference phasors, extracts the phase with a CORDIC and unwraps it against the
bin's history. The four 16-bit phase streams leave on one 128-bit valid/ready
stream on `fab_clk`, and a 32-bit AHB-Lite slave holds the channel enables,
configuration and status. The channel partition `demod_channel` (five
1024x64 SRAMs) is hardened once and placed four times under the top
`pendant_demod`, which takes the northeast quarter of its L-shaped outline
from the optical front-end controller.

![Top-level layout](doc/layout.png)

## Status

Generated picture: `make layout-picture` copies the top's final layout as
the flow draws it; the one above is of run 012's layout (commit 97dc322).

**Signed off:** the channel partition `demod_channel` gave SIGNOFF PASS in
run 011 (commit 7e01ccb), and the top `pendant_demod` gave SIGNOFF PASS in
run 011b (commit d3e2c76, the same layout as run 011). Run 012 (commit
97dc322) rebuilt the top's clock trees on offsets measured by extraction and
gave SIGNOFF PASS again; its figures are in the table. No input of either
layout has changed since; later commits changed the bench (run 014), documents
and records.

**RTL freeze:** the RTL is frozen at commit a95f342 (partition 14,926 cells,
228,217 um² of standard cells at synthesis; top 9,785 cells; partition
2,403.36 x 880.74 um and die 4,966.56 x 2,778.30 um at 53% utilization).
Since then an RTL change needs a reason from a report, a review or a failing
test (`runs/013_rtl_freeze.rst`).

**Open** (each has its figure in `signoff/pending` or below):

- Flat timing, a project check that the sign-off command does not make,
  fails. After run 012 only the scan clock's flat skew in `shift` misses:
  0.803 ns against 0.7 ns, with its insertion at 5.044 ns against 5.1 ns, so
  padding the trees further cannot close it (`runs/012_tree_calibration.rst`).
  Functional skew per domain (at most 0.636 ns), insertion, and flat setup and
  hold in both modes pass.
  The other own checks passed on run 012's layout: floorplan and pins of
  both levels, scan shift and capture through all 13 chains, the four-state
  reset run, and the 40,000-cycle netlist run with channel clock stops.
- Surviving mutants: 4 of 30 at the partition (run 011) and 3 of 30 at the
  top (run 014, after two new bench checks killed two more). No port-level
  check can see them, for the reasons given in `runs/014_mutant_tests.rst`;
  they stay listed as weaknesses of the benches.
- Weaknesses of the tests: the bench sees the reference dither only through
  one weak trace at k = 7 (the unit bench `make check-dither` checks
  convergence); clock stops between 40 ns and 120 ns, where the detector may
  or may not report a loss, are not run; the scan capture check loads the
  regional reset flops but captures one cycle only.

Targets against measured results follow. Partition figures are from run 011
on commit 7e01ccb; top figures from run 012 on commit 97dc322, the own
checks' figures from the same run, and the top's mutants from run 014.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (run 011) | PASS (run 012) |
| Setup slack, all modes and corners | >= 0 ns | +1.039 ns | +1.189 ns |
| Hold slack, slow and fast corners | >= 0 ns | +0.019 ns | +0.018 ns |
| Clock insertion, port to register (flat, own check) | 5.1 ns | | 3.96 ns func; 5.044 ns shift |
| Skew per domain (flat, own check) | 0.7 ns | | 0.636 ns func (worst domain); 0.803 ns shift (open) |
| Static IR drop | 2.0% / 1.0% | 0.125% | 0.112% |
| Standard-cell utilization | 53% | 51.9% of rows (own check) | n/a |
| Plain channels between partitions | <= 40 um | n/a | 39.84 um (own check) |
| Cells (synthesized) | | 14,926 | 9,785 |
| Phase throughput (`bench_phase_gbps`) | >= 6.4 Gb/s | 6.4 | 6.4 |
| Router and DRC violations | 0 | 0 | 0 |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 95% | 90% / 100% (run 014) |
| Line / branch coverage | 90% | 100% / 97.9% | 100% / 98.4% |
| Power at the workload | estimate | 36.7 mW | 161.6 mW with partitions |
| Die | | 2,403.36 x 880.74 um | 4,966.56 x 2,778.30 um |

The power and IR figures of the top rest on the partition's Liberty power
and are estimates. Each run's record is in `runs/`, and the table of runs in
`runs/runs.csv`.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
ihp-sg13g2 platform under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Yosys,
the sign-off command `signoff` (which judges every level and must report
SIGNOFF PASS), and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make channel` | partition from RTL to GDS, LEF and Liberty views |
| `make top` | top level to GDS on the partition's views |
| `make signoff` | every level rebuilt and judged, then the project's own checks |
| `make ci` | the test command of continuous integration (`.ci/run`) |
| `make layout-picture` | the README picture, `doc/layout.png`, from the top's final layout |
| `make handoff` | GDS, netlist, SPEF and SDC of both levels, the partition's LEF and Liberty, and the 40,000-cycle run's log, in `build/handoff/` |

Stages write `build/<design>/<stage>.odb` and are redone only when the
content of their inputs changes. `make ci` runs the function checks with
mutants and coverage, the partition through placement with its constraint,
macro and supply checks, the equivalence of that netlist with the RTL, the
early constraint checks of both levels, the GDS merge's stop on a missing
macro view, the reference dither's unit bench with its failing variant, and
the floorplan check.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, top-level testbench, scan and reset benches |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and view scripts |
| `tools/` | the tool include, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `tests/` | test inputs and deliberate faults |
