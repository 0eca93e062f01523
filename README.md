# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Routed layout, run signoff-4](runs/routed.png)

The block is not signed off. `make signoff` has run without a stop from a clean checkout of
commit 8933922 to GDS, through every sign-off check and the own checks (run signoff-4,
runs/signoff-4.rst): `SIGNOFF OPEN` (slack and electrical are open), and the own checks gave
scan flush, four-state, gated share, utilization and grade PASS, with idle power and the
routed-clock report open. The same command on commit 764533d, before the outline grew, gave
`SIGNOFF OPEN` too (run signoff-3), and a third clean run on commit eeced05 repeated every figure
of signoff-4 (run signoff-5). Every miss stands in signoff/pending with its figure. The RTL
is frozen (doc/specification.rst, RTL freeze).

## Targets and measured figures

Figures come from run signoff-4 (commit 8933922, clean checkout, 8 threads) unless the row names
another.

| target | limit | measured | run |
|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | signoff-4 |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | signoff-4 |
| bench on RTL, synthesized and final netlists | all pass | 12 of 12 runs; gatesim 24 of 24 items | signoff-4 |
| mutants caught | 85% / 70% | 96.7% / 95.0% with the gate testbench (93.3% / 90.0% by the design's own testbench), 2 survivors | development run of this commit (`signoff run signoff/acc.toml --only mutants`) |
| RTL coverage | 90% lines and branches | 100% lines, 98.4% branches | signoff-4 |
| cells | planned 46,489 logic cells at synthesis and about 60,000 placed, ceiling 68,000 | 46,489 logic cells at synthesis; 60,234 placed | signoff-4 |
| setup slack, func, slow / typ / fast | 0 ns | -0.696 (80 endpoints) / +1.968 / +2.785 ns | signoff-4 |
| hold slack, func, slow / typ / fast | 0 ns | +0.029 / +0.091 / -0.027 ns (5 endpoints) | signoff-4 |
| setup slack, scan_shift, slow | 0 ns | +17.94 ns | signoff-4 |
| hold slack, scan_shift, fast | 0 ns | -0.027 ns (the same 5 endpoints) | signoff-4 |
| clock transitions | 0.4 ns on clock nets | no clock pin over its limit | signoff-4 |
| port skew | 0.5 ns | met | signoff-4 |
| data transitions, capacitance, fanout | 1.0 ns, Liberty | 12 pins over their slew limit (worst 1.524 ns), one SRAM output at 64.64 fF against 64; fanout met | signoff-4 |
| clock trunks on Metal4 and Metal5 at double width | all trunk wire | 398 problems on 533 trunk nets (Metal2 and Metal3 pieces near pins) | signoff-4, `make clock-report` |
| workload power (typical corner) | no limit | 51.07 mW, of which clock 15.28 mW and SRAMs 9.06 mW | signoff-4 |
| idle standard-cell power | at most 15% of load | 19.46% (8.30 of 42.66 mW) | signoff-4, `make idle-power` |
| flops behind clock gates | at least 90% | 98.5% (3,769 of 3,827) | signoff-4, `make gated-share` |
| static IR drop | 2% per rail | 0.06%, fed over all TopMetal1 pins | signoff-4 |
| utilization | 53% | 53.35% after routing (841,575 um2 of cells, 394,490 um2 of SRAMs) | signoff-4, `make utilization` |
| outline | 3 wide by 2 high | die 1888.11 by 1258.74 um, core 1862.88 by 1243.62 um | signoff-4 |
| DRC and LVS | clean | 0 violations; LVS clean; router 0 | signoff-4 |
| scan chains | 8 chains, flushed | chains 0 to 6 of 529 or 530 flops, chain 7 of 123; flush passes | signoff-4, `make scan-flush` |
| control outputs after reset (Icarus, four-state) | none unknown | none unknown | signoff-4, `make four-state` |
| CI (`.ci/run`) | aim at 20 minutes | 16 of 16 checks pass, flow through placement 450 s | local `make ci`, 762a383 |

The planned size is the measured one. `make unit-size` keeps each unit apart in the flow's
synthesis and counts its logic cells (run size-1): front end 11,546, lane 0 14,885, lane 1
14,966, NLMS unit 5,451, sequencer 478, wanted delay 55, ring and crossing 474, root gates and
core reset 10. These add up to 47,865, which is 1,376 cells (3.0%) above the flat synthesis,
because the flat run optimizes across the unit boundaries.

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the RTL (frozen), the
self-checking bench, constraints for `func` and `scan_shift`, the grade set-up script, the flow
to GDS with its own floorplan, pin, macro, power-grid, scan, clock, routing and ECO hooks, and the
hand-off views (written from run signoff-3). In run signoff-4 every sign-off check but slack and
electrical passes, the clock checks and port skew included.

Open, each with its figure in signoff/pending:

- Setup at the slow corner misses by 0.696 ns on 80 endpoints, from the front end's CORDIC shift
  register into the detector's level difference and in the product stages. About 0.35 ns of the
  worst path is derated clock pessimism: its launch flop sits behind 12 delay buffers and its
  capture flop behind a fine-grained gate on another branch of the front-end tree.
- Fast-corner hold misses by 0.027 ns on 5 endpoints (lane 0's step register into its lane
  step register). Global-route estimates read them met.
- Electrical: 12 slew misses (worst 1.524 ns at a placement buffer on a long net with an antenna
  diode, and scan links at the turns of the chains) and one SRAM output 0.64 fF over its limit.
- Idle power is 19.46% of full load against 15%. The tree's delay buffers draw a third of the
  idle power, and even without them the ratio would be about 16% (runs/power-1.rst), so a tree
  with less insertion delay under the root gates is needed.
- The routed-clock report fails: the detailed router leaves short Metal2 and Metal3 pieces on
  trunk nets near their pins.
- Two mutants survive the mutation check. Mutant 109 (the lower channel filter's accumulate
  enable stuck at 1) is proved equivalent at the filter's readers by `make formal`, in 343 s
  against the proof's time-out of 600 s. Mutant 19 (lane 1's step clear after a stop) is argued
  from the schedule and not proved. Mutant 12 is caught by the root-gate testbench, which counts
  for mutants but not at a release (verification guide, sections Root clock gates and Surviving
  mutants).
- The plan's clock advance of about 0.3 ns at the SRAM clock pins was not built: the tree builder
  balances them with their lane's flops, and the advance was not measured.
- The stricter antenna deck (the kit's antenna deck with diodes that only a higher metal joins
  not counted) ran on the GDS of run signoff-3 and reported nothing, but it was not seen to fail
  on a bad input, so that result is weak. IR drop with the chip's bumps is not checked.
- The OpenRCX parasitics in the hand-off SPEF were not compared with the sign-off extraction
  (doc/integration.rst).
- The power grid has Metal5 only across the SRAMs, because core-wide Metal5 stopped pdngen with
  PDN-0179. The detector thresholds are absolute, so a strong wanted station can turn a detector
  on through the channel filter's skirt (seen in the model).

## Tools

The project needs the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout,
Tcl, Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks, about 25 minutes (`.ci/run` installs packages and calls it) |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run signoff/acc.toml`, and the own checks (about 2 hours) |
| `make final` | the flow to GDS into build/flow |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC into build/handoff, each read back (`make handoff-bad` must fail) |
| `scripts/delivery_reports.sh [BUILD]` | short excerpts of a finished `make signoff` build into runs/release |
| `make bench` | bench through `signoff run signoff/acc.toml --only lock,design,bench` |
| `make cases` | regenerate tests/cases from the model |
| `make cts-report`, `make place-report` | timing after the tree or placement at both corners |
| `make clock-report`, `make scan-flush`, `make four-state`, `make idle-power`, `make gated-share`, `make utilization` | the own checks (doc/verification.rst, Own checks), each with a `-bad` target that must fail |
| `make picture PICTURE_STAGE=6_final` | the layout picture |
| `make formal`, `make formal-bad` | the SymbiYosys proof of mutant 109, and a variant without the start in reset that must fail (outside CI) |
| `make unit-size` | logic cells of each unit from a synthesis that keeps the units apart; `make unit-size-bad` must fail |

Build output goes to build/, which can be a link to a cache folder. The flow starts afresh when
the content of rtl/, flow/ or constraints/ changes, and otherwise keeps its results across checkouts. Run records are in runs/.
