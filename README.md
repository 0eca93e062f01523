# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Routed layout, run reference-2](runs/routed.png)

**Signed off: release 1.3 (commit 459ddb7).** Run reference-2 (runs/reference-2.rst) laid out
commit 459ddb7 and gave **SIGNOFF PASS** at level `acc` with 30 checks, and every own check
passed, in `make signoff SIGNOFF_ARGS=--record`. The commits after 459ddb7 add the records and
the documents only. The run was not one cold `make signoff` from an empty build folder:
it took the results up to global routing from run reference-1, which reads no file that changed
since, and its files were re-dated by hand before each `make` (runs/reference-1.rst, Re-dated
build).

Release 1.3 mends three faults of release 1.2:

- The detectors' side reference took the two stations' magnitudes as adding in the input level.
  With a strong wanted station and an equally strong neighbour on one side, the wanted station's
  own skirt turned the other side on in about 10% of passes, and the lanes then subtracted part of
  the wanted station. The reference now estimates the wanted station's share (Quesnel-ACC
  specification, Detector thresholds), in the specification, the model and the RTL.
- The trunk spacing stage and the routed-clock report measured other nets only against the kit's
  spacing (0.21 to 0.24 um). Both now hold every other net to the trunk rule's 0.42 um, and the
  report gives each trunk's closest other net.
- The grade set-up script checked no ageing term. It now fails unless the late cell derate is at
  least 1.134 (setup) and 1.092 on clock cells (hold).

Release 1.2 (commit 3b8b29b) has the first two faults: on a rebuild of its flow inputs (run
trunks-4), 12 shapes of 7 nets stay inside 0.42 um of a trunk, the closest 0.216 um. The
metal-only ECO rehearsal (eco/rehearsal, runs metal-eco-2 and metal-eco-3) was made on release
1.2's layout and runs at commit 3b8b29b. It stays in the tree, outside the build and CI, and was
not repeated on the new layout.

## Releases

Only the branch `main` is published; doc/releases.rst lists each release with its commit, its run
and its verdict, and what changed between them.

| release | commit | run | verdict |
|---|---|---|---|
| 1.3 | 459ddb7 | reference-2, `make signoff` on its build (runs/reference-2.rst) | SIGNOFF PASS, signed off |
| 1.2 | 3b8b29b | release-15, with `signoff run --release` on its build (runs/release-15.rst) | SIGNOFF PASS, signed off; the side reference and the trunk spacing were found faulty later |
| 1.1 | 88da18f | release-12, with `signoff run --release` on its build (runs/release-12.rst) | SIGNOFF PASS, signed off; `--release` SIGNOFF PASS |
| 1.0 | a6895c3 | release-1 (runs/release-1.rst) | SIGNOFF OPEN, not signed off: slow setup, four electrical items and the routed-clock report open |

## Targets and measured figures

Every figure comes from run reference-2 (`make signoff SIGNOFF_ARGS=--record` on the build of
commit 459ddb7, 8 threads), unless a row names another run or commit. The column 1.2 gives
release 1.2's figure (run release-15) where it changed.

| target | limit | measured | 1.2 | run, commit |
|---|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | | reference-2 |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | | reference-2 |
| bench on RTL, synthesized and final netlists | all pass | 16 of 16 bench items; gatesim 24 of 24 items | | reference-2 |
| mutants caught | 85% / 70% | 96.7% / 95.0% with the root-gate testbench, survivors 19 (proved under a tested condition by `make formal`) and 109 (proved equivalent by `make formal`) | | reference-2; proofs in a development run of 566429f, mutant 109's again in 3.5 s at 380d10f |
| RTL coverage | 90% lines and branches | 100% lines, 98.9% branches | | reference-2 |
| cells | planned about 50,000 logic cells at synthesis and about 61,000 placed, ceiling 68,000 | 50,169 logic cells at synthesis; 60,886 placed, 846 of them spare and tie cells | 49,354; 60,111 | reference-2 |
| setup slack, func, slow / typ / fast | 0 ns | +0.069 / +2.433 / +3.084 ns | +0.079 / +2.308 / +3.011 ns | reference-2 |
| hold slack, func, slow / typ / fast | 0 ns | +0.173 / +0.114 / +0.036 ns | +0.184 / +0.126 / +0.045 ns | reference-2 |
| setup slack, scan_shift, slow / typ / fast | 0 ns | +18.363 / +20.468 / +21.677 ns | +18.856 / +20.683 / +21.738 ns | reference-2 |
| hold slack, scan_shift, slow / typ / fast | 0 ns | +0.173 / +0.114 / +0.036 ns | +0.184 / +0.126 / +0.045 ns | reference-2 |
| clock transitions | 0.4 ns on clock nets | no clock pin over its limit (clock slew 113 ps) | 66 ps | reference-2 |
| port skew | 0.5 ns | 0.361 ns | 0.432 ns | reference-2 |
| data transitions, capacitance, fanout | 1.0 ns, Liberty | no pin over its limit (electrical 19 of 19) | | reference-2 |
| clock trunks on Metal4 and Metal5 at double width and spacing | all trunk wire, every other net 0.42 um away | PASS: 466 trunk nets, nothing below Metal4 but pin stacks, closest other net 0.420 um on Metal4 and Metal5 | 470 trunk nets; spacing not measured against 0.42 um (0.216 um on a rebuild, run trunks-4) | reference-2, `make clock-report` |
| clock insertion delay, slow corner | no limit | mean 2.34 to 2.60 ns at the flops of the five `clk` branches, 2.41 ns on the ungated `clk` flops, 1.20 ns on `ring_clk`; SRAM clock pins 2.04 to 2.18 ns | mean 2.36 to 2.61 ns, SRAM pins 2.05 to 2.21 ns | reference-2, `make clock-branches` |
| workload power (typical corner) | no limit | 49.77 mW, of which clock 14.24 mW and SRAMs 8.87 mW | 50.09 mW | reference-2 |
| idle standard-cell power | at most 15% of load | 9.01% (3.74 of 41.51 mW), the spares' leakage included | 9.00% | reference-2, `make idle-power` |
| flops behind clock gates | at least 90% | 96.6% (4,254 of 4,406; the 94 spare flops, clocked from a tie cell, count as ungated) | 96.5% | reference-2, `make gated-share` |
| static IR drop | 2% per rail | 0.053% on the worst rail, fed over all TopMetal1 pins | 0.062% | reference-2 |
| utilization | 53% | 54.58% after routing (870,079 um2 of cells, 394,490 um2 of SRAMs) | 54.36% | reference-2, `make utilization` |
| outline | 3 wide by 2 high, die area 2,376,000 to 2,377,300 um2 | die 1888.11 by 1258.74 um (2,376,640 um2), core 1862.88 by 1243.62 um | | reference-2 |
| DRC and LVS | clean | 0 violations (KLayout, density not checked); LVS clean; router 0; antennas met | | reference-2 (reference-1: 30 Metal3 minimum-area misses at turned trunk pads) |
| scan chains | 8 chains, flushed | flush passes on the final netlist; the spares are on no chain | | reference-2, `make scan-flush` |
| control outputs after reset (Icarus, four-state) | none unknown | none unknown | | reference-2, `make four-state` |
| spare cells | about 1% to 2% of the logic cells, on a grid and beside the control logic | 658 spare gates and flops (1.3% of the logic cells) and 188 tie cells in 47 clusters, unchanged since placement; largest distance from a row site to a cluster with each type 237.1 (dfrbp_1) to 260.1 um (buf_8) | 237.1 to 260.1 um | reference-2, `make spare-cells` |
| hand-off views | each read back | GDS, LEF, slow and fast Liberty (one corner a session), two netlists, two SPEF files and the SDC files of each mode and corner read back; LEF and Liberty committed in views/ and equal to the rebuilt ones (`rebuilt`) | | reference-2, `make handoff` |
| hand-off constraints | read without the sign-off tool | both modes at both corners: every port slack equal to the writer's and to sign-off's; every endpoint slack equal, nine `scan_shift` endpoints at the fast corner through sign-off's own path (the timer's search kept a path 10 fs better) | six endpoints, 35 fs | reference-2, `make handoff-sdc-check` |
| CI (`make ci`, which `.ci/run` calls) | aim at 20 minutes | 18 of 18 checks pass in 13 minutes with an empty HOME | 16 of 16 in 10.5 minutes | local `make ci` in a clean clone of 637d26c |

The planned size is the measured one. `make unit-size` keeps each unit apart in the flow's
synthesis and counts its logic cells (commit e157c53): front end 13,526, lane 0 14,967, lane 1
15,150, NLMS unit 5,451, sequencer 485, wanted delay 55, ring and crossing 474, root gates and
core reset 10. These add up to 50,118, which is 764 cells (1.5%) above the flat synthesis,
because the flat run optimizes across the unit boundaries.

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the RTL (frozen; the last change,
from a failing test, is the side reference of 3b7224c), the self-checking bench and the root-gate
bench, constraints for `func` and `scan_shift`, the grade set-up script with its floors, the flow
to GDS with its own floorplan, pin, macro, power-grid, scan, spare-cell, clock-tree, trunk-route,
routing, ECO and trunk-spacing stages, the metal-only ECO stage, the hand-off views (committed in
views/) and constraints, and the integration notes. The clock trunks run on Metal4 and Metal5
only, at double width, from a trunk route stage of their own, and every other net keeps at least
the trunk rule's 0.42 um from them: the routed-clock report passes (closest other net 0.420 um,
run reference-2). The route ECO runs
in a session of its own and leaves every trunk as the trunk stage routed it.

Open, or listed as a weakness:

- The hand-off read-back accepts an endpoint whose worst slack differs from the writer's or
  sign-off's only when the other session's worst path, timed in the read-back, has exactly that
  slack (nine endpoints on reference-2, 10 fs; six on release-14, 35 fs). A chip team's timer can
  report those endpoints slightly better than sign-off does.
- The metal-only ECO was rehearsed with one change only, on release 1.2's layout (runs
  metal-eco-2 and metal-eco-3, at commit 3b8b29b), and not on the new layout; the bench, power and
  the project's own checks other than the routed-clock report were not run on the rehearsed layout.
- The side detectors misbehave on changes faster than their levels follow (Quesnel-ACC
  specification, Detector thresholds, and design review DR30 and DR32). A present side far below
  a strong opposite neighbour that appears at once drops for up to 29 passes, the turn-on delay
  exceeds its bound when the opposite neighbour appears some samples later, and a wanted station
  switched off at once can turn a side on for up to 45 passes. Rises and fades over 300 samples
  cause none of these. The rule of release 1.2 did the same.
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
- The router does not see the corner of a fixed trunk's extended line end, and beside a fixed
  trunk it keeps only the kit's spacing, not the trunk rule's: in run release-11 it left four
  signal wires on Metal5 0.12 to 0.14 um from one, and its checker reported none. The trunk
  spacing stage (`make trunk-space`) stands in for it. It measures the spacing on Metal4 and
  Metal5 between trunk shapes and every other net's wires, vias, patch rectangles and supply
  shapes against the trunk rule's 0.42 um, and routes the nets inside it again; other rules and
  the lower layers are left to sign-off's routing and DRC checks. The cause inside the router
  was not found.
- The flow's route check (the router's checker over the whole block) acts only on markers
  between nets. It counts 65 markers inside single trunks on Metal4 and leaves them; sign-off's
  routing and DRC checks pass on the same layout (run release-12).
- In the route's own session, the ECO's detailed route moved fixed trunk routes (runs release-7
  and release-8); the ECO therefore runs in a session of its own, where it moved none (runs eco-4,
  eco-5, release-11, release-12). Why the first session moved them was not found.
- The ECO's detailed route also reroutes untouched nets near its changes, leaf clock nets among
  them, so every figure is taken after that route. Fast-corner hold ends at +0.036 ns, under
  the ECO's own 0.05 ns margin (1.2: +0.045 ns).
- The flow's `flow-inputs` step re-dates a kept build in the order of its files' dates, and files
  that an earlier re-dating left with equal dates come out in the order of their names, so a later
  `make` on a kept build can start synthesis again (twice in run reference-1). A single `make
  signoff` from an empty build folder is not affected. The step is a flow input, so its repair
  waits for the next layout.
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
| `make signoff` | the flow from a clean checkout to GDS, the hand-off views, `signoff run signoff/acc.toml`, and the own checks (on 8 threads from an empty build folder, 1 hour 44 minutes to the hand-off views and 46 minutes for sign-off and the own checks in run release-15) |
| `make final` | the flow to GDS into build/flow: synthesis to global route, the trunk stage (`make trunks`), the route with its ECO session, the trunk spacing stage (`make trunk-space`), fill and GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC into build/handoff, each read back (`make handoff-bad` must fail) |
| `scripts/delivery_reports.sh [BUILD] [OUT] [EXCERPT...]` | short excerpts of a finished `make signoff` build into runs/release, the insertion delay of each clock branch among them; name excerpts (such as `worst_paths`) to write only those |
| `make worst-paths` | the ten worst setup and hold paths of each mode and corner with their largest stage, and the endpoints within 50 and 100 ps, for runs/release/worst_paths.txt; it fails when a slack is more than 1 ps from sign-off's, and `make worst-paths-bad` must fail |
| `make bench` | bench through `signoff run signoff/acc.toml --only lock,design,bench` |
| `make cases` | regenerate tests/cases from the model |
| `make cts-report`, `make place-report` | timing after the tree or placement at both corners; after the tree also each branch's latency and padding |
| `make clock-report`, `make clock-branches`, `make scan-flush`, `make four-state`, `make idle-power`, `make gated-share`, `make utilization` | the own checks (doc/verification.rst, Own checks), each with a `-bad` target that must fail |
| `make spare-cells` | the spare cells of the final layout against the listings from placement, with their largest distance to any row site; `make spare-cells-bad` must fail |
| `make metal-eco ECO=NAME`, `make metal-eco-signoff ECO=NAME` | a metal-only ECO from eco/NAME on the final database into a flow variant of its own, and its sign-off with `signoff/acc_NAME.toml`; `make metal-eco-bad` must fail |
| `make handoff-derates` | one arc of each kind in the timing views against the block's timing with and without the derates; `make handoff-derates-bad` must fail |
| `tclsh scripts/stage_timing.tcl BUILD` | setup slack and failing endpoints of a build at each stage of the flow |
| `make route-check-bad`, `make trunk-space-bad` | bad inputs for the flow's own route check and trunk spacing stage, which must fail |
| `make antenna-strict` | the kit's antenna deck in a stricter form on the GDS (12 minutes in run release-15); `make antenna-strict-bad` must fail |
| `make picture PICTURE_STAGE=6_final` | the layout picture |
| `make formal`, `make formal-bad` | the proofs of mutants 109 and 19 and the lane restart check, and their bad variants, which must fail (outside CI) |
| `make unit-size` | logic cells of each unit from a synthesis that keeps the units apart; `make unit-size-bad` must fail |

Build output goes to build/, which can be a link to a cache folder. The flow starts afresh when
the content of rtl/, flow/ or constraints/ changes, and otherwise keeps its results across
checkouts. Run records are in runs/ (runs/runs.csv lists every run).
