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
the flow draws it; the one above is of run 015's layout (commit 201d9c3).

**Signed off:** run 022 (commit a2547fc) judged both levels with the
release bars, which compare every recorded figure with `runs/signoff.csv`,
and with five planted faults, each caught (`runs/022_faults.rst`). The
channel partition `demod_channel` (30 checks) and the top `pendant_demod`
(32 checks) each gave SIGNOFF PASS, and every own check passed on the same
layouts. Run 021 (commit 8f190d0) had rebuilt both levels on a new machine
from an empty `build/` and given the same verdicts
(`runs/021_new_machine.rst`). The layouts are those of run 015 (commit
201d9c3), the first in which both levels and all own checks passed
(`runs/015_shift_skew.rst`); runs 017 and 021 rebuilt them byte for byte
from clean checkouts. Runs 016, 018 and 019 changed only the bench and the
specification: stops inside the detector's band, capture-run checks under a
defined slot alignment, which raised the top's mutants from 90% to 96.7%
(`runs/018_capture_checks.rst`), and stops with the enable set again during
the stop (`runs/019_release_stops.rst`). Continuous integration (`.ci/run`,
7 to 9 minutes, from a clean clone with an empty home folder) passed on
commits 8f190d0 and 267d7f3 and on 65030af, the commit of run 022's record. `signoff/pending` has no rows.

**RTL freeze:** the RTL is frozen at commit a95f342 (partition 14,926 cells,
228,217 um² of standard cells at synthesis; top 9,785 cells; partition
2,403.36 x 880.74 um and die 4,966.56 x 2,778.30 um at 53% utilization).
Since then an RTL change needs a reason from a report, a review or a failing
test (`runs/013_rtl_freeze.rst`). The RTL has not changed since; the top's
synthesis gave 9,809 cells in run 015 on the partition's new views.

**Closed in run 015:** the scan clock's flat skew in `shift`, open since
run 009, is 0.438 ns against 0.7 ns, with an insertion of 4.304 ns against
5.1 ns. The SRAMs' clock lead over their read registers is held to 0.12 ns,
and the routed top's scan clock legs are trimmed so that the five trees'
windows end together (`runs/015_shift_skew.rst`).

**Open** (none of them is a sign-off or project-check failure):

- Surviving mutants: 4 of 30 at the partition (runs 015 to 019, the same
  four as in run 011) and 1 of 30 at the top (runs 018 and 019; 3 in runs
  014 to 017). No check at the top's ports can see them, for the reasons given in
  `runs/014_mutant_tests.rst`, so they stay listed as weaknesses of the
  benches.
- Weaknesses of the tests:
  - The unit bench `make check-dither` checks the reference dither's
    convergence on weak bins. Without the dither, the partition bench
    failed 4 of its 15 items (the sign-off's faults check, run 022).
  - Inside the detector's 40 to 120 ns band, stops of 50, 60, 80 and
    90 ns are run, two reported and two not. Which side a stop falls on is
    logged and not checked, as the specification allows both, and a stop
    inside the band cuts a trace only on the reported side.
  - The scan capture check loads the regional reset flops but captures one
    cycle only.
  - The bench stops at its first failure, and a trace that never starts
    is found only by a later comparison.
  - The flat timing check's failing input (run 021) trips its insertion
    limit only; its skew and hold verdicts failed on real layouts in runs
    008 to 011, and its setup and unclocked-pin verdicts have not been seen
    to fail.
- Thin margins: hold in `shift` at the fast corner is 0.013 ns in flat
  timing, on the D pin of channel 3's frequency input register, which the
  scan enable deselects in `shift`; between registers it is 0.043 ns, as
  in the top's sign-off.

Targets against measured results follow, all from run 015 on commit
201d9c3 (both sign-offs and the own checks on the same layouts) except
where a row names another run. Runs 016 to 022 gave the same figures.

| Target | Limit | Partition | Top |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |
| Setup slack, all modes and corners | >= 0 ns | +0.906 ns | +1.799 ns |
| Hold slack, slow and fast corners | >= 0 ns | +0.075 ns | +0.043 ns |
| Clock insertion, port to register (flat, own check) | 5.1 ns | | 3.105 ns func; 4.304 ns shift |
| Skew per domain (flat, own check) | 0.7 ns | | 0.405 ns func (worst domain); 0.438 ns shift |
| Static IR drop | 2.0% / 1.0% | 0.125% | 0.079% |
| Standard-cell utilization | 53% | 52.2% of rows (own check) | n/a |
| Plain channels between partitions | <= 40 um | n/a | 39.84 um (own check) |
| Cells (synthesized) | | 14,926 | 9,809 |
| Phase throughput (`bench_phase_gbps`) | >= 6.4 Gb/s | 6.4 | 6.4 |
| Router and DRC violations | 0 | 0 | 0 |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 95% | 96.7% / 100% (runs 018, 019) |
| Line / branch coverage | 90% | 100% / 97.9% | 100% / 98.4% |
| Power at the workload | estimate | 36.7 mW | 161.2 mW with partitions |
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
| `make signoff` | every level rebuilt and judged, then the project's own checks; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make ci` | the test command of continuous integration (`.ci/run`) |
| `make layout-picture` | the README picture, `doc/layout.png`, from the top's final layout |
| `make handoff` | GDS, netlist, SPEF and SDC of both levels, the partition's LEF and Liberty, and the 40,000-cycle run's log, in `build/handoff/` |

Stages write `build/<design>/<stage>.odb` and are redone only when the
content of their inputs changes. `make ci` runs the function checks with
mutants and coverage, the partition through placement with its constraint,
macro and supply checks, the equivalence of that netlist with the RTL, the
early constraint checks of both levels, the GDS merge's stop on a missing
macro view, the reference dither's unit bench with its failing variant, the
floorplan check and its failure on a turned macro, the four-state reset
check's failure on an unknown reset value, and the antenna check's failure
on a gate under 100 um² of Metal1. `make signoff` also shows the scan shift
check failing on a cut chain of the routed partition, flat timing failing on
a `ch_clk1` port net made slow in the top's parasitics, and the 40,000-cycle
netlist run failing on a routed top whose channel 1 never reports a stopped
clock. The sign-off's faults check plants the undithered average, the cut
chain, the unknown `st_valid` and the unreported stop in a copy of the
project (`[[fault]]` in `signoff/*.toml`, patches and scripts in
`tests/faults/`), the first against both the unit bench and the partition
bench, and passes only if each of the five turns a passing test or check
into a failing one. `make check-antenna` runs that check on the top's merged GDS, with
the kit's antenna deck changed so that a diode protects only the metal
levels that already reach it, because the partitions' abstracts carry no
antenna values.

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
