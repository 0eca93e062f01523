# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Routed layout, run release-1](runs/routed.png)

Release 1.0 is **not signed off**. `make signoff` ran without a stop from a clean checkout of
commit d84c644 (run release-1, runs/release-1.rst) and gave `SIGNOFF OPEN`: 27 checks pass, and
slack and electrical are open. Slow-corner setup misses by 0.051 ns on one endpoint, and seven
pins are over their slew limit and two SRAM outputs over their capacitance limit. Both idle
figures meet their targets (idle power 9.11% of full load, 98.7% of flops behind clock gates).
The routed-clock report still finds Metal2 and Metal3 pieces on trunk nets. Every open item stands
in signoff/pending with its figure, its attempts and its cause. The tag `v1.0` marks the release
commit, which records this run. It differs from d84c644 only in documents, records, the pending
list's wording, the CI script and the per-branch clock report (scripts/ci.sh and
scripts/clock_branches.tcl, which `make signoff` does not run). No file under rtl/, flow/, constraints/, tb/ or tests/ changed, and `signoff run --only
slack,electrical` with the new pending list on the same build gives the same two open groups.

## Targets and measured figures

Every figure comes from run release-1 (commit d84c644, clean checkout, 8 threads) unless the row
names another. Later commits change only comments, documents and records.

| target | limit | measured | run |
|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | release-1 |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | release-1 |
| bench on RTL, synthesized and final netlists | all pass | 12 of 12 runs; gatesim 24 of 24 items | release-1 |
| mutants caught | 85% / 70% | 96.7% / 95.0% with the root-gate testbench, survivors 19 (argued) and 109 (proved equivalent by `make formal`) | release-1 |
| RTL coverage | 90% lines and branches | 100% lines, 98.9% branches | release-1 |
| cells | planned 49,354 logic cells at synthesis and about 59,000 placed, ceiling 68,000 | 49,354 logic cells at synthesis; 59,107 placed | release-1 |
| setup slack, func, slow / typ / fast | 0 ns | -0.051 (1 endpoint) / +2.454 / +3.099 ns | release-1 |
| hold slack, func, slow / typ / fast | 0 ns | +0.166 / +0.128 / +0.029 ns | release-1 |
| setup slack, scan_shift, slow / typ / fast | 0 ns | +18.83 / +20.72 / +21.79 ns | release-1 |
| hold slack, scan_shift, slow / typ / fast | 0 ns | +0.166 / +0.128 / +0.029 ns | release-1 |
| clock transitions | 0.4 ns on clock nets | no clock pin over its limit (clock slew 86 ps) | release-1 |
| port skew | 0.5 ns | 0.41 ns | release-1 |
| data transitions, capacitance, fanout | 1.0 ns, Liberty | 7 pins over their slew limit (worst 1.166 ns; four SRAM `A_DIN` at up to 0.617 ns against 0.595), two SRAM `A_DOUT` at 66.19 and 65.92 fF against 64; fanout met | release-1 |
| clock trunks on Metal4 and Metal5 at double width | all trunk wire | 683 problems on 469 trunk nets (Metal2 and Metal3 pieces near pins, the two clock port pins) | release-1, `make clock-report` |
| clock insertion delay, slow corner | no limit | 2.29 ns mean at the flops of `clk`, 1.05 ns of `ring_clk`; SRAMs 0.2 to 0.3 ns ahead of their flops | release-1 |
| workload power (typical corner) | no limit | 49.74 mW, of which clock 14.23 mW and SRAMs 8.88 mW | release-1 |
| idle standard-cell power | at most 15% of load | 9.11% (3.78 of 41.47 mW) | release-1, `make idle-power` |
| flops behind clock gates | at least 90% | 98.7% (4,249 of 4,307) | release-1, `make gated-share` |
| static IR drop | 2% per rail | 0.077% (VSS), 0.061% (VDD), fed over all TopMetal1 pins | release-1 |
| utilization | 53% | 53.66% after routing (848,609 um2 of cells, 394,490 um2 of SRAMs) | release-1, `make utilization` |
| outline | 3 wide by 2 high, die area 2,376,000 to 2,377,300 um2 | die 1888.11 by 1258.74 um (2,376,640 um2), core 1862.88 by 1243.62 um | release-1 |
| DRC and LVS | clean | 0 violations; LVS clean; router 0; antennas met | release-1 |
| scan chains | 8 chains, flushed | chains 0 to 6 of 597 or 598 flops, chain 7 of 123; flush passes | release-1, `make scan-flush` |
| control outputs after reset (Icarus, four-state) | none unknown | none unknown | release-1, `make four-state` |
| hand-off views | each read back | GDS, LEF, slow and fast Liberty, two netlists, two SPEF files and both SDC files read back: 95 ports with pins, fast `clk` to `out_valid` 1.21 to 1.75 ns against slow 2.96 to 4.27 ns; `make handoff-bad` fails | release-1 build, `make handoff` |
| CI (`make ci`, which `.ci/run` calls) | aim at 20 minutes | 16 of 16 checks pass in 9 min 17 s (commit 15b0ba5); on 2c32ac2 the bench step had failed on the outline goal, which needs a layout | local `make ci` in a clean clone |

The planned size is the measured one. `make unit-size` keeps each unit apart in the flow's
synthesis and counts its logic cells (commit e157c53): front end 13,526, lane 0 14,967, lane 1
15,150, NLMS unit 5,451, sequencer 485, wanted delay 55, ring and crossing 474, root gates and
core reset 10. These add up to 50,118, which is 764 cells (1.5%) above the flat synthesis,
because the flat run optimizes across the unit boundaries.

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the RTL (frozen; the last changes,
each from a report or a review finding, are the pipeline cuts and the detector change of
e157c53), the self-checking bench and the root-gate bench, constraints for `func` and
`scan_shift`, the grade set-up script, the flow to GDS with its own floorplan, pin, macro,
power-grid, scan, clock-tree, routing and ECO hooks, the hand-off views and the integration
notes. In run release-1 every sign-off check but slack and electrical passes, hold at every
corner, the clock checks, port skew and antennas included, and both idle figures meet their
targets.

Open, each with its figure in signoff/pending:

- Setup at the slow corner misses by 0.051 ns on one endpoint (`u_front_end.skip_prepare` into
  the upper side's angle register). The pipeline cuts and the new tree took the miss from
  -0.696 ns on 80 endpoints (run signoff-4) to this. A setup repair by sizing on the extracted
  parasitics, in the ECO, was not tried.
- Electrical: three long nets at 1.16 ns against 1.0, four SRAM `A_DIN` pins at up to 0.617 ns
  against 0.595, and two `A_DOUT` pins of lane 1's history SRAM at 66.19 fF against 64. A slew
  repair on the extraction in the ECO fixed three of seven and cost 0.5 ns of setup (run dev-1),
  so it was dropped.
- The routed-clock report fails. Lifting the trunk guides onto Metal4 and Metal5 with a wide
  Metal2 and Metal3 trunk width shortened the lower-metal trunk wire (run trunks-1), but the
  detailed router still jogs on Metal2 and Metal3 between pin-stack vias and between pins in
  neighbouring gcells, and the `clk` and `ring_clk` pins sit on Metal3 and Metal2.
- Mutant 19 (lane 1's step clear after a stop) survives. `make formal` proves it equivalent at
  lane 1's outputs provided the update operands of a pass that clears the step are zero, and that
  condition is only tested, by the restart check over the bench runs (Quesnel-ACC verification,
  Surviving mutants). Mutant 12 is caught by the root-gate testbench, which counts for mutants but
  not at a release. The proof of mutant 109 takes 343 s against its time-out of 600 s.
- The style read of the code (comments, file titles, blank lines between steps) was applied
  after `v1.0`, in comments, titles and blank lines only, so the code after the tag builds the
  same netlist but a flow build starts afresh. Procedures used once were not inlined, and a few
  variables are still set far from their first use.
- The stricter antenna deck (the kit's deck with diodes that only a higher metal joins not
  counted) was not run on this GDS. IR drop with the chip's bumps is not checked. The power grid
  has Metal5 only across the SRAMs, because core-wide Metal5 stopped pdngen with PDN-0179.
- The ECO extracts its routed database in a session of its own. A driver run of the ECO outside
  the flow once wrote a SPEF whose `clk` net had no connections after an antenna repair, which
  stopped the reading of that file; inside the flow the antenna repair was not needed in run
  release-1, so this path of the ECO is unproven.

## Tools

The project needs the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout,
Tcl, Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks, about 10 to 15 minutes (`.ci/run` installs packages and calls it) |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run signoff/acc.toml`, and the own checks (about 1 hour 30 minutes on 8 threads) |
| `make final` | the flow to GDS into build/flow |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC into build/handoff, each read back (`make handoff-bad` must fail) |
| `scripts/delivery_reports.sh [BUILD]` | short excerpts of a finished `make signoff` build into runs/release |
| `make bench` | bench through `signoff run signoff/acc.toml --only lock,design,bench` |
| `make cases` | regenerate tests/cases from the model |
| `make cts-report`, `make place-report` | timing after the tree or placement at both corners; after the tree also each branch's latency and padding |
| `make clock-report`, `make scan-flush`, `make four-state`, `make idle-power`, `make gated-share`, `make utilization` | the own checks (doc/verification.rst, Own checks), each with a `-bad` target that must fail |
| `make picture PICTURE_STAGE=6_final` | the layout picture |
| `make formal`, `make formal-bad` | the proofs of mutants 109 and 19 and the lane restart check, and their bad variants, which must fail (outside CI) |
| `make unit-size` | logic cells of each unit from a synthesis that keeps the units apart; `make unit-size-bad` must fail |

Build output goes to build/, which can be a link to a cache folder. The flow starts afresh when
the content of rtl/, flow/ or constraints/ changes, and otherwise keeps its results across checkouts. Run records are in runs/.
