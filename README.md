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
from the optical front-end controller. From release 1.3 a `DROP` register
flags, per channel, words lost to a sink that breaks the stream's rules; it
was added by an ECO on the routed top of release 1.2.2.

![Top-level layout](doc/layout.png)

## Status

**Release 1.3.1** is commit d4784c0 (tag `v1.3.1`, run 034). It hands over
the top with the `drop_flags` ECO, made on the routed top of release 1.2.2,
with release 1.2.2's partition; its layouts are release 1.3's, rebuilt byte
for byte. It adds the test-mode rule that `rst_n` rises only while
`scan_clk` is stopped low (interface specification, section 8), which the
benches check, and nine corrected interface statements. On that commit, from
a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at every level, and every own
check passed:

| Level | Verdict, release bars | Checks |
|---|---|---|
| `demod_channel`, the partition | SIGNOFF PASS | 31 |
| `pendant_demod`, the frozen top (release 1.2.2's, rebuilt byte for byte) | SIGNOFF PASS | 32 |
| `pendant_demod_drop_flags`, the ECO'd top that is handed over | SIGNOFF PASS | 33 |

`make handoff` built the hand-off on the same build, and its view checks
passed (run 034). The hand-off's `CONTENTS` file names each level. CI passed
on d4784c0 in 2,260 s, beside the release sequence, and on 6d72ebc in
2,044 s. Commit 02370eb adds a
failing input for the scan bench's release check, run on the development
build only. The history of every release is in
[doc/release_notes.rst](doc/release_notes.rst).

**Open:**

- The bench's deadline for the drop flag is one channel cycle looser than
  the specification's, which puts the drop edge on the 29th channel edge
  (the bench counts from the 30th).
- The ECO's 25 registers are on no scan chain (design specification,
  section 12). A drop toggle fed from the combinational compare is not caught
  by the bench, which has no delays, and a channel reset at the edge of a
  drop is not simulated for metastability (design review, R5).
- CI took 2,044 s alone on this machine (6d72ebc) and 2,260 s beside the
  release sequence of release 1.3.1, over its 20-minute aim: the ECO level's
  bench takes twice as long to build as the frozen top's, and nothing was
  moved to `make signoff`.
- Mutants: the sign-off draw catches 29 of 30 at the ECO level (survivor in
  `offset_loop`); a probe with another seed caught 21 of 30, the survivors
  all in logic older than the ECO (Gray count bits, registers never reset,
  test-mode selects, the packer). At the partition 4 of 30 survive (run 014).
- The bench follows the rule for changing `test_mode` but never breaks it,
  and has no delays, so a clock pulse cut at a multiplexer cannot show
  (design review, No. 33). Inside the detector's 40 to 120 ns band which
  side a stop falls on is logged, not checked; the scan capture check
  captures one cycle; the bench stops at its first failure.
- The flow against sign-off correlation misses its 20 ps aim (partition
  shift setup 83 ps, top func setup 25 ps, run 030); synthesis reads the
  platform's wire values. The kit's extra DRC rules were not run on the
  ECO'd top.

Targets against measured results follow, for the block as delivered: the
partition and the ECO'd top of run 034. The picture above is that top.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | 034 |
| Setup slack, all modes and corners | >= 0 ns | +1.180 ns | +1.038 ns | 034 |
| Hold slack, slow and fast corners | >= 0 ns | +0.061 ns | +0.066 ns | 034 |
| Clock insertion, port to register (flat, own check) | 5.1 ns | | func: `ch_clk0` to `ch_clk3` 2.880, 2.945, 2.671, 2.923 ns, `fab_clk` 2.747 ns; shift: `scan_clk` 4.046 ns | 034 |
| Skew per domain (flat, own check) | 0.7 ns | | func: `ch_clk0` to `ch_clk3` 0.291, 0.292, 0.291, 0.291 ns, `fab_clk` 0.053 ns; shift: `scan_clk` 0.363 ns | 034 |
| Hold, flat, at fast | >= 0 ns | | 0.061 ns func; 0.071 ns shift | 034 |
| Static IR drop | 2.0% / 1.0% | 0.114% | 0.093% | 034 |
| Standard-cell utilization | 53% | 51.6% of rows (own check) | n/a | 028 |
| Plain channels between partitions | <= 40 um | n/a | 39.84 um (own check) | 028 |
| Cells, synthesized | | 14,926 | 9,851 (patched RTL) | 034 |
| Standard cells placed, without fill and decap | | 18,402 and 5 SRAMs | 17,214 and 4 partitions | 034 |
| ECO: cells added / moved / resized / removed | 140 / 0 / 0 / 0 | n/a | 86 / 0 / 0 / 0 | 034 |
| ECO: nets routed again | 400 | n/a | 194 | 034 |
| Phase throughput (`bench_phase_gbps`) | >= 6.4 Gb/s | 6.4 | 6.4 | 034 |
| Router and DRC violations | 0 | 0 | 0 | 034 |
| Scan chains: length, inversion (own check) | <= 1,300, none | 1,046, none | 1,214 and 456, none | 034 |
| Top Liberty against flat timing (own check) | 2% or 10 ps | | 10.1 ps slow, 5.0 ps fast | 034 |
| Hand-off SDC slack against sign-off (own check) | 1 ps | | 0.20 ps | 034 |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 95% | 96.7% / 100% | 034 |
| Line / branch coverage | 90% | 100% / 97.9% | 100% / 98.5% | 034 |
| Power at the workload | estimate | 36.0 mW | 157.2 mW with partitions | 034 |
| Die | <= 2,117,000 / 13,800,000 um² | 2,403.36 x 880.74 um | 4,966.56 x 2,778.30 um | 023 |

The power and IR figures of the top rest on the partition's Liberty power
and are estimates. Each run's record is in `runs/`, and the table of runs in
`runs/runs.csv`; `make cell-classes` gives each level's placed cells by
class.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
ihp-sg13g2 platform under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Yosys,
the sign-off command `signoff` (which judges every level and must report
SIGNOFF PASS), and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make channel` | partition from RTL to GDS, LEF and Liberty views, the Liberty timed on the sign-off command's extraction (its parasitics check alone, in `build/signoff_rc/`) |
| `make top` | top level to GDS on the partition's views, release 1.2.2's top (the frozen design of the ECO) |
| `make drop-flags` | the `drop_flags` ECO: the patches of `eco/drop_flags/` applied to a copy of `rtl/` and `tb/`, that copy synthesized, and the layout change on the top's final database, in `build/pendant_demod_drop_flags/` |
| `make signoff` | the partition, the frozen top and the ECO level rebuilt and judged, then the project's own checks of all three; fails unless every level gave SIGNOFF PASS and every own check passed; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make ci` | the test command of continuous integration (`.ci/run`) |
| `make layout-picture` | the README picture, `doc/layout.png`, from the ECO'd top's final layout |
| `make handoff` | GDS, LEF, Liberty (three corners), netlist, SPEF (slow and fast) and plain SDC (`func` and `shift` at slow and fast) of the partition and the ECO'd top, the 40,000-cycle run's log of the ECO'd netlist, a `CONTENTS` file and a SHA-256 manifest, in `build/handoff/`, after `make signoff`; `make handoff-frozen` hands over the frozen top instead |
| `make check-handoff-sdc`, `make check-top-liberty` | the hand-off SDC read back against the sign-off's slack; the top's Liberty against flat timing |
| `make drc-extra-top` | the top's deck with the kit's extra rules, in `build/signoff_drc_extra/` |
| `make correlation` | the flow's final slack against sign-off's, worst and over the 100 worst endpoints of each level, mode and check, after `make signoff` |
| `make cell-classes` | each level's placed standard cells by class (synthesized logic, clock tree, hold, repair and port buffers, tie cells, diodes), counted from the final DEF against the synthesized netlist, in `build/cell_classes/`; `make cell-classes-selftest` shows the count stopping on a cell of unknown name |

Stages write `build/<design>/<stage>.odb` and are redone only when the
content of their inputs changes. `make ci` runs the function checks with
mutants and coverage at the ECO level (the block as delivered; the frozen
top's are left to `make signoff`), the partition through placement with its constraint,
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
