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

Run 009 (`make signoff SIGNOFF_FLAGS=--record NUM_THREADS=4` in the working
checkout on commit 5750156) gave SIGNOFF PASS for the channel partition
`demod_channel`. **The top level is not signed off.** Its verdict was
SIGNOFF FAIL only because the pending row for gate-level simulation no
longer failed: all gate-level items passed once the SRAM wrapper's slot
assertions waited for the region's reset, and the row has been removed
since. LVS item gds/macros stays open. Its cause is found: the GDS merge of the
top read the partition's LEF by a relative path, which the DEF reader takes
from the DEF's folder, so it skipped that LEF with only a warning and left
the `demod_channel` cell empty. The top's DRC and LVS in runs 008 and 009
therefore did not see the partitions' interior. The merge fix is listed in
`signoff/pending` and has not been run yet. Flat
timing, an own check, still fails on scan-mode skew (0.893 ns) and a
flat functional hold of -0.127 ns. The table below still gives the figures
of run 008 on commit e29f69a; the figures of run 009 are not yet entered.
The directed tests asked for by the second review (reference convergence,
short clock stops, scan capture) are written down in the design review but
are not yet in the repository.

Targets against measured results are listed below. The figures come from run 008 on commit e29f69a, except where a row names
another source.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | FAIL (gatesim, lvs) |
| Setup slack, all modes and corners | >= 0 ns | +0.266 ns | +1.590 ns |
| Hold slack, slow and fast corners | >= 0 ns | +0.072 ns | +0.005 ns |
| Clock skew (sign-off figure) | 0.7 ns per domain | 0.215 ns | 0.723 ns (open) |
| Clock insertion, port to register | 5.1 ns | 1.16 ns (partition tree) | 4.68 ns top registers; flat 3.17 ns func, 5.28 ns shift (open) |
| Flat skew per domain (own check) | 0.7 ns | | 0.957 ns (open) |
| Static IR drop | 2.0% / 1.0% | 0.14% | 0.20% |
| Standard-cell utilization | 53% | 52.9% of rows (own check) | n/a |
| Plain channels between partitions | <= 40 um | n/a | 39.84 um (own check, run 007) |
| Cells (synthesized) | 36,000 / 20,000 | 14,953 | 9,817 (66,944 all levels) |
| Phase throughput (`bench_phase_gbps`) | >= 6.4 Gb/s | 6.4 | 6.4 |
| Router and DRC violations | 0 | 0 | 0 |
| Mutants caught (all / control) | 85% / 70% | 93% / 95% | 90% / 95% |
| Line / branch coverage | 90% | 100% / 97.3% | 100% / 98.0% |
| Power at the workload | estimate | 37.9 mW | 162.4 mW with partitions |
| Die | | 2,403.36 x 880.74 um | 4,966.56 x 2,778.30 um |

The power and IR figures of the top rest on the partition's Liberty power
and are estimates. The project's own checks run by `make signoff` gave, on run 008: scan shift
PASS through all 13 chains, four-state reset PASS, floorplan PASS at both
levels, the 40,000-cycle netlist run with sixteen stops BENCH PASS, and flat
timing FAIL (skew, shift hold and shift insertion, listed in
`signoff/pending`). Details are in `runs/008_release.rst`.

Open items are in `signoff/pending`, each with its figure and cause.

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
| `make handoff` | GDS, netlist, SPEF and SDC of both levels, the partition's LEF and Liberty, and the 40,000-cycle run's log, in `build/handoff/` |

Stages write `build/<design>/<stage>.odb` and are redone only when the
content of their inputs changes. `make ci` runs the function checks with
mutants and coverage, the partition through placement with its constraint,
macro and supply checks, the equivalence of that netlist with the RTL, the
early constraint checks of both levels and the floorplan check.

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
