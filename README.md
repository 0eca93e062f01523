# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Routed layout, run release-3](runs/routed.png)

`signoff` gives **SIGNOFF PASS** on run release-3 (runs/release-3.rst), a `make signoff` from a
clean checkout of commit fe65cd2 without a stop: every one of its 29 checks passes, setup and
hold at every corner and mode, slew and capacitance included. The block is still **not signed
off**, because one of the project's own checks, the routed-clock report, fails: trunk nets keep
pieces of Metal2 and Metal3 wire near their pins. It stands in signoff/pending with its three
attempts. Both idle figures meet their targets (idle power 9.10% of full load, 98.7% of flops
behind clock gates). The tag `v1.0` marks the earlier release, which was not signed off either
(run release-1, setup and electrical open).

## Targets and measured figures

Every figure comes from run release-3 (commit fe65cd2, clean checkout, 8 threads) unless the row
names another run. Later commits change only documents, records and the wording of the pending list.

| target | limit | measured | run |
|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | release-3 |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | release-3 |
| bench on RTL, synthesized and final netlists | all pass | 12 of 12 runs; gatesim 24 of 24 items | release-3 |
| mutants caught | 85% / 70% | 96.7% / 95.0% with the root-gate testbench (93.3% / 90.0% by the design's bench alone), survivors 19 (proved under a tested condition by `make formal`) and 109 (proved equivalent by `make formal`) | release-3; proofs in a development run of 566429f |
| RTL coverage | 90% lines and branches | 100% lines, 98.9% branches | release-3 |
| cells | planned 49,354 logic cells at synthesis and about 59,000 placed, ceiling 68,000 | 49,354 logic cells at synthesis; 59,120 placed | release-3 |
| setup slack, func, slow / typ / fast | 0 ns | +0.168 / +2.454 / +3.100 ns | release-3 |
| hold slack, func, slow / typ / fast | 0 ns | +0.160 / +0.086 / +0.027 ns | release-3 |
| setup slack, scan_shift, slow / typ / fast | 0 ns | +18.83 / +20.72 / +21.80 ns | release-3 |
| hold slack, scan_shift, slow / typ / fast | 0 ns | +0.160 / +0.086 / +0.027 ns | release-3 |
| clock transitions | 0.4 ns on clock nets | no clock pin over its limit (clock slew 86 ps) | release-3 |
| port skew | 0.5 ns | 0.41 ns | release-3 |
| data transitions, capacitance, fanout | 1.0 ns, Liberty | no pin over its limit; the ECO buffers 13 SRAM pins over or within 10% of their limits | release-3 |
| clock trunks on Metal4 and Metal5 at double width | all trunk wire | 682 problems on 469 trunk nets (Metal2 and Metal3 pieces near pins, the two clock port pins) | release-3, `make clock-report` |
| clock insertion delay, slow corner | no limit | 2.30 ns mean at the flops of `clk`, 1.05 ns of `ring_clk`; per branch and SRAM advance in run release-1 only | release-3 |
| workload power (typical corner) | no limit | 49.74 mW, of which clock 14.23 mW and SRAMs 8.87 mW | release-3 |
| idle standard-cell power | at most 15% of load | 9.10% (3.78 of 41.47 mW) | release-3, `make idle-power` |
| flops behind clock gates | at least 90% | 98.7% (4,249 of 4,307) | release-3, `make gated-share` |
| static IR drop | 2% per rail | 0.077% (VSS), 0.061% (VDD), fed over all TopMetal1 pins | release-3 |
| utilization | 53% | 53.67% after routing (848,863 um2 of cells, 394,490 um2 of SRAMs) | release-3, `make utilization` |
| outline | 3 wide by 2 high, die area 2,376,000 to 2,377,300 um2 | die 1888.11 by 1258.74 um (2,376,640 um2), core 1862.88 by 1243.62 um | release-3 |
| DRC and LVS | clean | 0 violations; LVS clean; router 0; antennas met | release-3 |
| scan chains | 8 chains, flushed | chains 0 to 6 of 597 or 598 flops, chain 7 of 123; flush passes | release-3, `make scan-flush` |
| control outputs after reset (Icarus, four-state) | none unknown | none unknown | release-3, `make four-state` |
| hand-off views | each read back | GDS, LEF, slow and fast Liberty (written without driving cells, one corner a session), two netlists, two SPEF files and both SDC files read back: 95 ports with pins, fast `clk` to `out_valid` 1.14 to 1.68 ns against slow 2.71 to 4.02 ns (release-1 with driving cells: 1.21 to 1.75 and 2.96 to 4.27) | release-3 build, `make handoff` |
| CI (`make ci`, which `.ci/run` calls) | aim at 20 minutes | 16 of 16 checks pass in 9 min 14 s (commit aba67d4) | local `make ci` in a clean clone |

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
notes. In run release-3 every sign-off check passes (SIGNOFF PASS), and so does every own check
but the routed-clock report. The route ECO now repairs setup by sizing and slew and capacitance
at their cause on the extraction (runs eco-3 and release-3), which closed the last setup miss and
the nine electrical misses of release-1.

Open, each with its figure in signoff/pending or listed here:

- The routed-clock report fails. Three attempts are recorded: the double-width trunk rule with the
  clock layer range (run signoff-4), trunk guides lifted onto Metal4 and Metal5 with a wide
  Metal2 and Metal3 trunk width (run trunks-1), and the trunks routed alone on Metal4 and Metal5
  ahead of the main route with the clock port pins on Metal5 and Metal4 (run trunks-2). The last
  took the report to 0 problems with the trunks held as fixed wire, but the route stage then
  stopped, because antenna repair put diodes on fixed trunk nets. It is not in the flow, so the
  release build routes the trunks as trunks-1 does.
- Mutant 19 (lane 1's step clear after a stop) survives. `make formal` proves it equivalent at
  lane 1's outputs provided the update operands of a pass that clears the step are zero, and that
  condition is only tested, by the restart check over the bench runs (Quesnel-ACC verification,
  Surviving mutants). Mutant 12 is caught by the root-gate testbench, which counts for mutants but
  not at a release.
- The ECO's detailed route also reroutes untouched nets near its changes, clock nets among them.
  In run eco-3 the capacitance of 981 nets changed by more than 1%, and one flop's clock arrived
  0.095 ns earlier at the fast corner. Every figure is taken after that route, and fast-corner
  hold ends under the ECO's own 0.05 ns margin (+0.027 ns in release-3), though it is met.
- The layer summary in the release-3 excerpt (runs/release/clock_trunks.txt) is shifted by one
  layer and gives Metal5 as 0 um on 0 nets. The excerpt script read the layer columns of the
  report one field too far to the right, so its count of 458 trunk nets with Metal2 or Metal3 wire
  is off for the same reason. The routed-clock report now writes the layer summary itself and stops if the summary
  differs from the sums of its net rows, and the excerpt copies that summary. On the release-3
  database the summary is Metal2 1,060.86 um on 231 nets, Metal3 2,272.20 um on 316, Metal4
  32,254.80 um on 391 and Metal5 41,917.80 um on 378, with 352 trunk nets carrying wire below
  Metal4 outside pin stacks. The problem count stays at 682. The excerpt itself was not regenerated.
- The style read of the code left procedures used once in place, and a few variables are still
  set far from their first use.
- The stricter antenna deck (the kit's deck with diodes that only a higher metal joins not
  counted) was not run on this GDS. IR drop with the chip's bumps is not checked. The power grid
  has Metal5 only across the SRAMs, because core-wide Metal5 stopped pdngen with PDN-0179.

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
