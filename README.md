# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Routed layout, run release-12](runs/routed.png)

**Signed off: release 1.1.** `signoff` gives **SIGNOFF PASS** at level `acc` on run release-12, a
`make signoff` of commit 799949f (runs/release-12.rst), and `signoff run signoff/acc.toml --release`
gives SIGNOFF PASS on that build (commit 88da18f). A cold `make signoff` of the same flow from an
empty build folder (run release-13) repeated it with the same figures.

**Release 1.2 in progress, not released.** This commit adds spare cells to the base layers (47
clusters, 658 spare gates and flops and 188 tie cells), a metal-only ECO stage with a rehearsal,
hand-off constraints that need no sign-off files, a check of the derates in the timing views and
the worst paths per mode and corner. The layout with the spares (run spares-2, runs/spares-2.rst)
is not yet clean: `signoff run signoff/acc.toml` on its build gives SIGNOFF FAIL with 29 checks
passing (the record among them, within 2% of 1.1's figures) and two failing at one place, `routing`
and `drc` (M4.b, 2 markers): a signal via pad and its patch stand closer than 0.21 um to the corner
of a trunk's line end on Metal4 (`_013112_` and `clknet_2_1__leaf__096254_` at 637.15, 923.77 um). Sign-off's slack was met in every mode and corner (func setup +0.079 ns slow, hold +0.045 ns fast;
1.1: +0.032 and +0.019 ns), and every own check that ran passes (the hand-off constraints' hidden read-back was not run on it): idle power 9.00% of load (3.76 of 41.83 mW;
1.1: 8.93%), scan flush, four-state, gated share
96.5% (the 94 spare flops count as ungated), utilization 54.36%, the routed-clock report (470 trunk
nets, 0 problems), clock branches, grade, spare cells and the derate check. The cold `make signoff` of the release commit from an empty build folder and
the `--release` run on its build have not been run yet, so 1.2 is not signed off and 1.1 stays
the release. The targets table below is still release 1.1's.

## Releases

Only the branch `main` is published; doc/releases.rst lists each release with its commit, its run
and its verdict, and what changed between them.

| release | commit | run | verdict |
|---|---|---|---|
| 1.1 | 88da18f | release-12, with `signoff run --release` on its build (runs/release-12.rst) | SIGNOFF PASS, signed off; `--release` SIGNOFF PASS |
| 1.0 | a6895c3 | release-1 (runs/release-1.rst) | SIGNOFF OPEN, not signed off: slow setup, four electrical items and the routed-clock report open |

## Targets and measured figures

Every figure comes from run release-12: `make signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 799949f on 8 threads, on the build of run release-11 (a clean clone of 95007f0 with an empty
build folder), whose flow inputs are the same, so that only the trunk spacing stage and what follows
it ran again. A row that names another run or commit takes its figure from there.

| target | limit | measured | run, commit |
|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | release-12 |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | release-12 |
| bench on RTL, synthesized and final netlists | all pass | 16 of 16 bench items; gatesim 24 of 24 items | release-12 |
| mutants caught | 85% / 70% | 96.7% / 95.0% with the root-gate testbench (93.3% / 90.0% by the design's bench alone), survivors 19 (proved under a tested condition by `make formal`) and 109 (proved equivalent by `make formal`) | release-12; proofs in a development run of 566429f, mutant 109's again in 3.5 s at 380d10f |
| RTL coverage | 90% lines and branches | 100% lines, 98.9% branches | release-12 |
| cells | planned 49,354 logic cells at synthesis and about 59,000 placed, ceiling 68,000 | 49,354 logic cells at synthesis; 59,505 placed | release-12 |
| setup slack, func, slow / typ / fast | 0 ns | +0.032 / +2.381 / +3.058 ns | release-12 |
| hold slack, func, slow / typ / fast | 0 ns | +0.137 / +0.102 / +0.019 ns | release-12 |
| setup slack, scan_shift, slow / typ / fast | 0 ns | +18.796 / +20.649 / +21.718 ns | release-12 |
| hold slack, scan_shift, slow / typ / fast | 0 ns | +0.137 / +0.102 / +0.019 ns | release-12 |
| clock transitions | 0.4 ns on clock nets | no clock pin over its limit (clock slew 67 ps) | release-12 |
| port skew | 0.5 ns | 0.380 ns | release-12 |
| data transitions, capacitance, fanout | 1.0 ns, Liberty | no pin over its limit (electrical 19 of 19) | release-12 |
| clock trunks on Metal4 and Metal5 at double width | all trunk wire | PASS: 466 trunk nets, nothing below Metal4 but pin stacks | release-12, `make clock-report` |
| clock insertion delay, slow corner | no limit | mean 2.31 to 2.60 ns at the flops of the five `clk` branches, 2.44 ns on the ungated `clk` flops, 1.17 ns on `ring_clk`; SRAM clock pins 2.05 to 2.17 ns (table in runs/release/clock_branches.txt) | release-12, `make clock-branches` |
| workload power (typical corner) | no limit | 50.13 mW, of which clock 14.57 mW and SRAMs 8.88 mW | release-12 |
| idle standard-cell power | at most 15% of load | 8.93% (3.74 of 41.86 mW) | release-12, `make idle-power` |
| flops behind clock gates | at least 90% | 98.7% (4,249 of 4,307) | release-12, `make gated-share` |
| static IR drop | 2% per rail | 0.089% (VSS), 0.050% (VDD), fed over all TopMetal1 pins | release-12 |
| utilization | 53% | 53.89% after routing (853,962 um2 of cells, 394,490 um2 of SRAMs) | release-12, `make utilization` |
| outline | 3 wide by 2 high, die area 2,376,000 to 2,377,300 um2 | die 1888.11 by 1258.74 um (2,376,640 um2), core 1862.88 by 1243.62 um | release-12 |
| DRC and LVS | clean | 0 violations (862 KLayout rules; density not checked); LVS clean; router 0; antennas met | release-12 |
| stricter antenna deck | ratio up to 220 may stand | 28 items, Ant.b 202.8 to 209.1, none of another rule | release-12 build, `make antenna-strict` |
| scan chains | 8 chains, flushed | flush passes on the final netlist | release-12, `make scan-flush` |
| control outputs after reset (Icarus, four-state) | none unknown | none unknown | release-12, `make four-state` |
| hand-off views | each read back | GDS, LEF, slow and fast Liberty (written without driving cells, one corner a session), two netlists, two SPEF files and both SDC files read back: 95 ports with pins; LEF and Liberty committed in views/ and compared by sign-off's `rebuilt` check | release-12 build, `make handoff`, `make handoff-bad` fails as it must |
| CI (`make ci`, which `.ci/run` calls) | aim at 20 minutes | 16 of 16 checks pass in 11 min 46 s with an empty HOME | local `make ci` in a clean clone of d44a3fe |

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
power-grid, scan, clock-tree, trunk-route, routing, ECO and trunk-spacing stages, the hand-off
views (committed in views/) and the integration notes. The clock trunks run on Metal4 and Metal5
only, at double width and spacing, from a trunk route stage of their own: the routed-clock report
passes (466 trunk nets). The route ECO runs in a session of its own and leaves every trunk as the
trunk stage routed it.

Open, or listed as a weakness:

- Release 1.2 is not signed off. Its cold `make signoff` from an empty build folder and the
  `--release` run on that build were not run; the figures of 1.2 so far come from run spares-2,
  whose synthesis and floorplan came from run release-13's build (the same flow inputs up to global
  placement) and whose route step was run a second time after a fix to the ECO's antenna repair.
- Run spares-2 fails sign-off's `routing` and `drc` (M4.b) on one Metal4 spacing miss. The signal net's via pad and
  its patch come 0.19 um from the corner of a trunk's line end. The trunk spacing stage did not see
  it, most likely because it does not read the router's patch rectangles; the fix is not made.
- The metal-only ECO was rehearsed on a copy of run spares-2's layout (runs/metal-eco-1.rst). Its
  sign-off passed `frozen` (base layers, pins and outline against spares-2), `equiv` against the
  patched RTL's netlist, `rtl`, `slack` (the same worst slacks as spares-2), `lvs` and the rest it
  finished, and failed `routing` only on the miss it inherits from spares-2; its DRC had not
  finished when this was written. The rehearsal on the release build itself is still to be run.
- The timing views carry no derates, so the chip must derate the `acc` cell again (Quesnel-ACC
  integration notes, Hand-off views); only one arc of each kind was compared.
- The hand-off constraints are one file per mode and corner, because sign-off's budgets count from
  a reference register that differs between the corners. Their read-back hides the sign-off tool
  with `unshare`, which needs user namespaces.
- Spare flops are plain reset flops, so a bit that a metal fix adds is outside the scan chains.
- Mutant 19 (lane 1's step clear after a stop) survives. `make formal` proves it equivalent at
  lane 1's outputs provided the update operands of a pass that clears the step are zero, and that
  condition is only tested, by the restart check over the bench runs (Quesnel-ACC verification,
  Surviving mutants). Mutant 12 is caught by the root-gate testbench, which counts for mutants but
  not at a release.
- The router does not see the corner of a fixed trunk's extended line end: in run release-11 it
  left four signal wires on Metal5 0.12 to 0.14 um from one, and its checker reported none.
  The trunk spacing stage (`make trunk-space`) stands in for it. It measures only the minimum
  spacing of Metal4 and Metal5 between trunk shapes and other nets' shapes; the wide-metal rules
  and the lower layers are left to sign-off's routing and DRC checks. The cause inside the router
  was not found.
- The flow's route check (the router's checker over the whole block) acts only on markers
  between nets. It counts 65 markers inside single trunks on Metal4 and leaves them; sign-off's
  routing and DRC checks pass on the same layout (run release-12).
- In the route's own session, the ECO's detailed route moved fixed trunk routes (runs release-7
  and release-8); the ECO therefore runs in a session of its own, where it moved none (runs eco-4,
  eco-5, release-11, release-12). Why the first session moved them was not found.
- Run release-12 kept release-11's results up to the route, because the flow's inputs did not
  change; no single run of commit 799949f started from an empty build folder.
- The ECO's detailed route also reroutes untouched nets near its changes, leaf clock nets among
  them, so every figure is taken after that route; fast-corner hold ends at +0.019 ns, under the
  ECO's own 0.05 ns margin, though it is met.
- The style read of the code left procedures used once in place, and a few variables are still
  set far from their first use.
- IR drop with the chip's bumps is not checked. The power grid has Metal5 only across the SRAMs,
  because core-wide Metal5 stopped pdngen with PDN-0179. DRC density was not checked by sign-off.

## Tools

The project needs the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout,
Tcl, Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks, about 10 to 15 minutes (`.ci/run` installs packages and calls it) |
| `make signoff` | the flow from a clean checkout to GDS, the hand-off views, `signoff run signoff/acc.toml`, and the own checks (about 1 hour 35 minutes on 8 threads from an empty build folder) |
| `make final` | the flow to GDS into build/flow: synthesis to global route, the trunk stage (`make trunks`), the route with its ECO session, the trunk spacing stage (`make trunk-space`), fill and GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC into build/handoff, each read back (`make handoff-bad` must fail) |
| `scripts/delivery_reports.sh [BUILD] [OUT] [EXCERPT...]` | short excerpts of a finished `make signoff` build into runs/release, the insertion delay of each clock branch among them; name excerpts (such as `worst_paths`) to write only those |
| `make worst-paths` | the ten worst setup and hold paths of each mode and corner with their largest stage, and the endpoints within 50 and 100 ps, for runs/release/worst_paths.txt (from the build of run release-13); it fails when a slack is more than 1 ps from sign-off's, and `make worst-paths-bad` must fail |
| `make bench` | bench through `signoff run signoff/acc.toml --only lock,design,bench` |
| `make cases` | regenerate tests/cases from the model |
| `make cts-report`, `make place-report` | timing after the tree or placement at both corners; after the tree also each branch's latency and padding |
| `make clock-report`, `make clock-branches`, `make scan-flush`, `make four-state`, `make idle-power`, `make gated-share`, `make utilization` | the own checks (doc/verification.rst, Own checks), each with a `-bad` target that must fail |
| `make spare-cells` | the spare cells of the final layout against the listings from placement, with their largest distance to any row site; `make spare-cells-bad` must fail |
| `make metal-eco ECO=NAME`, `make metal-eco-signoff ECO=NAME` | a metal-only ECO from eco/NAME on the final database into a flow variant of its own, and its sign-off with `signoff/acc_NAME.toml`; `make metal-eco-bad` must fail |
| `make handoff-derates` | one arc of each kind in the timing views against the block's timing with and without the derates; `make handoff-derates-bad` must fail |
| `tclsh scripts/stage_timing.tcl BUILD` | setup slack and failing endpoints of a build at each stage of the flow |
| `make route-check-bad`, `make trunk-space-bad` | bad inputs for the flow's own route check and trunk spacing stage, which must fail |
| `make antenna-strict` | the kit's antenna deck in a stricter form on the GDS (over half an hour); `make antenna-strict-bad` must fail |
| `make picture PICTURE_STAGE=6_final` | the layout picture |
| `make formal`, `make formal-bad` | the proofs of mutants 109 and 19 and the lane restart check, and their bad variants, which must fail (outside CI) |
| `make unit-size` | logic cells of each unit from a synthesis that keeps the units apart; `make unit-size-bad` must fail |

Build output goes to build/, which can be a link to a cache folder. The flow starts afresh when
the content of rtl/, flow/ or constraints/ changes, and otherwise keeps its results across
checkouts. Run records are in runs/ (runs/runs.csv lists every run).
