# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Routed layout, run release-17](runs/routed.png)

**Signed off: release 1.5 (commit e084b71).** Run release-17 (runs/release-17.rst) is one
`make signoff` of commit e084b71 in a clean clone with an empty build folder, and it gave
**SIGNOFF PASS** at level `acc` with 31 checks, the record among them, and every own check
passed. `signoff run --release` on the same build in the same clone also gave SIGNOFF PASS with 31
checks. The commits after e084b71 add the records, the documents, the detector check's cases and
the run `freq_limit` of the root-gate testbench with its case; rtl/, flow/ and constraints/ are
unchanged, and the figures below come from e084b71 unless a row names another commit.

Release 1.5 returns to the side reference of release 1.3. Release 1.4's reference, which took a
hidden wanted station's share from a peak level of the input, turned a side on opposite a strong
neighbour in steady state at the beat of the two stations, and a second rule built on the peak
level did the same with other tone pairs (Quesnel-ACC design review, DR36 and DR51). Release
1.3's rule holds the pair figure in every case found, in steady state and from the core reset, so
release 1.2's weak-side figures are listed plainly as misses again: a lower neighbour of 1,700
beside an upper one of 20,000 is never reported, an upper neighbour of 10,000 under 32,767 is
present in 46% to 100% of passes, and a lower neighbour of 3,000 appearing with an upper one of
20,000 turns on after 33 to 48 samples instead of 22 to 29 (Quesnel-ACC specification, Detector
thresholds). This is an RTL change after the freeze, from failing cases (commit 22dc635), and
rtl/, flow/ and constraints/ are those of release 1.3, so the layout is release 1.3's.

Release 1.3 (commit 459ddb7) is not signed off: its run reference-2 reused another run's results
up to global routing and was re-dated by hand, and no single `make signoff` from a clean checkout
was run on it. Release 1.5 has the same layout and is signed off by its own run. The metal-only
ECO rehearsal (eco/rehearsal, runs metal-eco-2 and metal-eco-3) was made on release 1.2's layout
and runs at commit 3b8b29b. It stays in the tree, outside the build and CI, and was not repeated
on the layouts of 1.3, 1.4 or 1.5.

## Releases

Only the branch `main` is published; doc/releases.rst lists each release with its commit, its run
and its verdict, and what changed between them.

| release | commit | run | verdict |
|---|---|---|---|
| 1.5 | e084b71 | release-17, one `make signoff` from a clean checkout with an empty build folder (runs/release-17.rst) | SIGNOFF PASS, signed off; `--release` SIGNOFF PASS (31 checks) |
| 1.4 | ef3bfc2 | release-16, one `make signoff` from a clean checkout with an empty build folder (runs/release-16.rst) | SIGNOFF PASS, signed off; `--release` SIGNOFF PASS (31 checks); its side reference was found faulty later |
| 1.3 | 459ddb7 | reference-2, `make signoff` on a build that reused reference-1's results (runs/reference-2.rst) | SIGNOFF PASS, not signed off: no single `make signoff` from a clean checkout; the side reference gave up release 1.2's reach |
| 1.2 | 3b8b29b | release-15, with `signoff run --release` on its build (runs/release-15.rst) | SIGNOFF PASS, signed off; the side reference and the trunk spacing were found faulty later |
| 1.1 | 88da18f | release-12, with `signoff run --release` on its build (runs/release-12.rst) | SIGNOFF PASS, signed off; `--release` SIGNOFF PASS |
| 1.0 | a6895c3 | release-1 (runs/release-1.rst) | SIGNOFF OPEN, not signed off: slow setup, four electrical items and the routed-clock report open |

## Targets and measured figures

Every figure comes from run release-17 (`make signoff` of commit e084b71 in a clean clone with an
empty build folder, 8 threads), unless a row names another run or commit. The column 1.4 gives
release 1.4's figure (run release-16) where it differs.

| target | limit | measured | 1.4 | run, commit |
|---|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | | release-17 |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | | release-17 |
| bench on RTL, synthesized and final netlists | all pass | 16 of 16 bench items; gatesim 24 of 24 items | | release-17 |
| mutants caught | 85% / 70% | 96.7% / 95.0% with the root-gate testbench (93.3% / 90.0% by the design's bench alone), survivors 19 (proved under a tested condition by `make formal`) and 109 (proved equivalent by `make formal`) | survivors 19 and 108 | release-17, and the same with `freq_limit` at accd8cf; proofs by `make formal` on the RTL of 22dc635 |
| RTL coverage | 90% lines and branches | 100% lines, 98.9% branches | | release-17 |
| no side opposite a neighbour, sum of amplitudes up to 41,000 (Quesnel-ACC specification, Detector thresholds) | none | none in the detector check (beat pairs of seeds 23000 and 35015 with their conjugates, eight more judged tone pairs), none in 8,700 start-ups (`--start-ups 200`) | 8 to 11 passes in the beat pairs (DR36) | `python3 model/check_detector.py` at 56cefe5, model of 22dc635 |
| detector figures of release 1.2 | neighbours reported after 16 to 29 samples, settled +3.1 dB; lower 1,700 beside upper 20,000 present; upper 10,000 under 32,767 in 99% of passes; the appearing pair within 29 samples | missed: 16 to 45 samples, +1.9 dB; lower 1,700 never reported; upper 10,000 in 46% to 100%; the appearing pair after 33 to 48 samples (the check fails with 217 misses, all here) | 16 to 29, +3.1 dB; every pass; 100%; 24 to 31 | `check_detector.py` at 56cefe5 |
| turn-on from the core reset | within the delay bound | 16 to 20 samples (bound 32) | 32 (bound 28) | `check_detector.py` at 56cefe5 |
| cells | planned about 51,000 logic cells at synthesis and about 61,000 placed, ceiling 68,000 | 50,169 logic cells at synthesis; 60,886 placed, 846 of them spare and tie cells | 50,798; 61,353 | release-17 |
| setup slack, func, slow / typ / fast | 0 ns | +0.069 / +2.433 / +3.084 ns | +0.102 / +2.648 / +3.243 ns | release-17 |
| hold slack, func, slow / typ / fast | 0 ns | +0.173 / +0.114 / +0.036 ns | +0.175 / +0.126 / +0.035 ns | release-17 |
| setup slack, scan_shift, slow / typ / fast | 0 ns | +18.363 / +20.468 / +21.677 ns | +18.711 / +20.616 / +21.708 ns | release-17 |
| hold slack, scan_shift, slow / typ / fast | 0 ns | +0.173 / +0.114 / +0.036 ns | +0.175 / +0.126 / +0.035 ns | release-17 |
| clock transitions | 0.4 ns on clock nets | no clock pin over its limit (clock slew 113 ps) | 93 ps | release-17 |
| port skew | 0.5 ns | 0.147 ns on `clk` in `func` (0.361 ns in `scan_shift`, against 1.2 ns) | 0.166 ns (0.202 ns) | release-17 |
| data transitions, capacitance, fanout | 1.0 ns, Liberty | no pin over its limit (electrical 19 of 19) | | release-17 |
| clock trunks on Metal4 and Metal5 at double width and spacing | all trunk wire, every other net 0.42 um away | PASS: 466 trunk nets, nothing below Metal4 but pin stacks, closest other net 0.420 um | 461 trunk nets, 0.420 um | release-17, `make clock-report` |
| clock insertion delay, slow corner | no limit | mean 2.34 to 2.60 ns at the flops of the five `clk` branches, 2.41 ns on the ungated `clk` flops, 1.20 ns on `ring_clk`; SRAM clock pins 2.04 to 2.18 ns | mean 2.34 to 2.59 ns, SRAM pins 2.01 to 2.12 ns | release-17, `make clock-branches` |
| workload power (typical corner) | no limit | 49.77 mW, of which clock 14.24 mW and SRAMs 8.87 mW | 49.48 mW | release-17 |
| idle standard-cell power | at most 15% of load | 9.01% (3.74 of 41.51 mW), the spares' leakage included | 9.24% | release-17, `make idle-power` |
| flops behind clock gates | at least 90% | 96.6% (4,254 of 4,406; the 94 spare flops, clocked from a tie cell, count as ungated) | 96.6% (4,337 of 4,489) | release-17, `make gated-share` |
| static IR drop | 2% per rail | 0.053% on the worst rail, fed over all TopMetal1 pins | 0.077% | release-17 |
| utilization | 53% | 54.58% after routing (870,079 um2 of cells, 394,490 um2 of SRAMs) | 55.13% | release-17, `make utilization` |
| outline | 3 wide by 2 high, die area 2,376,000 to 2,377,300 um2 | die 1888.11 by 1258.74 um (2,376,640 um2), core 1862.88 by 1243.62 um | | release-17 |
| DRC and LVS | clean | 0 violations (KLayout, 862 rules, density not checked); LVS clean; router 0; antennas met | | release-17 |
| scan chains | 8 chains, flushed | flush passes on the final netlist; the spares are on no chain | | release-17, `make scan-flush` |
| control outputs after reset (Icarus, four-state) | none unknown | none unknown | | release-17, `make four-state` |
| spare cells | about 1% to 2% of the logic cells, on a grid and beside the control logic | 658 spare gates and flops (1.3% of the logic cells) and 188 tie cells in 47 clusters, unchanged since placement; largest distance from a row site to a cluster with each type 237.1 (dfrbp_1) to 260.1 um (buf_8) | | release-17, `make spare-cells` |
| hand-off views | each read back | GDS, LEF, slow and fast Liberty (one corner a session), two netlists, two SPEF files and the SDC files of each mode and corner read back; LEF and Liberty committed in views/ and equal to the rebuilt ones (`rebuilt`) | | release-17, `make handoff` |
| hand-off constraints | read without the sign-off tool | both modes at both corners: every port slack equal to the writer's and to sign-off's, and every endpoint slack equal | every endpoint equal | release-17, `make handoff-sdc-check` |
| CI (`make ci`, which `.ci/run` calls) | aim at 20 minutes | 18 of 18 checks pass in 12.5 minutes with an empty HOME, `freq_limit` included | 13 minutes | `.ci/run` in a clean clone of accd8cf |

The planned size is the measured one. `make unit-size` keeps each unit apart in the flow's
synthesis and counts its logic cells (commit 22dc635): front end 14,414, lane 0 15,104, lane 1
15,150, NLMS unit 5,451, sequencer 485, wanted delay 55, ring and crossing 474, root gates and
core reset 10. These add up to 51,143, which is 974 cells (1.9%) above the flat synthesis,
because the flat run optimizes across the unit boundaries.

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the RTL (frozen; the last change,
from failing cases, takes release 1.3's side reference back in 22dc635), the self-checking
bench and the root-gate bench, constraints for `func` and `scan_shift`, the grade set-up script
with its floors, the flow to GDS with its own floorplan, pin, macro, power-grid, scan, spare-cell,
clock-tree, trunk-route, routing, ECO and trunk-spacing stages, the metal-only ECO stage, the
hand-off views (committed in views/) and constraints, and the integration notes. The clock trunks
run on Metal4 and Metal5 only, at double width, from a trunk route stage of their own, and every
other net keeps at least the trunk rule's 0.42 um from them: the routed-clock report passes
(closest other net 0.420 um, run release-17). The route ECO runs in a session of its own and
leaves every trunk as the trunk stage routed it.

Open, or listed as a weakness:

- Release 1.2's weak-side figures are missed, because the floor of 3/8 of `input_level` sets the
  thresholds under a strong neighbour (Quesnel-ACC specification, Detector thresholds; design
  review, DR34 and DR43): a lower neighbour of 1,700 beside an upper one of 20,000 over a wanted
  station of 1,000 or 300 is never reported (1.2: every pass from 200), an upper neighbour of
  10,000 under 32,767 is present in 46% to 100% of passes from 200 (1.2: at least 99%), a lower
  neighbour of 3,000 appearing with an upper one of 20,000 turns on after 33 to 48 samples (1.2:
  22 to 29), neighbours in the nine sets turn on after 16 to 45 samples (1.2: 16 to 29), and the
  lowest settled margin is +1.9 dB (1.2: +3.1 dB). The two rules that reached these figures
  missed the pair figure (DR36, DR51). The detector check therefore fails with 217 misses, all
  in these figures, and the case generator prints the three weak-side segments of the bench run
  `appear_vanish` as listed misses.
- Beside a strong opposite neighbour a side is reported down to about 19 dB below it and held down
  to 21 dB (20 dB with that neighbour on a 100 Hz tone), less far than with 1.2's rule (22.8 and
  24 dB). An upper neighbour of 10,000 under a wanted station of 32,767 is held only after pass 200
  in 60 of 80 printed runs from the core reset, and in 4 of them not by pass 1,200 (DR37).
- The side detectors misbehave on changes faster than their levels follow (Quesnel-ACC
  specification, Detector thresholds). A present side far below a strong opposite neighbour that
  appears at once drops for 16 to 29 passes in 7 of 8 runs (1.2's rule: 6 to 9 in 4 of 8). With the
  opposite neighbour 16 samples late, the turn-on takes 44 to 54 samples against its bound of 48.
  A wanted station switched off at once turns a side on for up to 45 passes in 8 of 8 runs. Rises
  and fades over 300 samples cause none of these.
- The detector's ranges rest on 75 kHz peak deviation and neighbours within about 5 kHz of their
  offsets. A lone wanted station on tones at 85 kHz comes within 0.7 dB of a threshold, pairs with
  the bench modulation at 85 kHz turn the other side on, and `det_on` must stay above a side's
  noise level (design review, DR38 and DR40 to DR42). Above a sum of 41,000, where the rails clip,
  a pair turns the other side on in up to 9% of passes (14% with a wanted station of 24,000).
- The third beat pair of the detector check (seed 35015) first turned a side on at pass 7,972 with
  1.4's rule, so it runs in the detector check and not in the bench, whose runs must stay short.
- The detector check (`python3 model/check_detector.py`, 80 s, with `--start-ups 200` the sweep of
  8,700 start-ups) runs outside CI.
- The frequency loop's correction limit (28.5 kHz) is reached only after about 5,500 passes, so
  only the root-gate testbench's run `freq_limit` (831,528 cycles) tests it. That testbench counts
  for mutants and coverage in CI, but not at a release, and no gate-level run covers the limit.
- The hand-off read-back accepts an endpoint whose worst slack differs from the writer's or
  sign-off's only when the other session's worst path, timed in the read-back, has exactly that
  slack. On runs release-16 and release-17 no endpoint differed (nine on reference-2, 10 fs; six
  on release-14, 35 fs), but a chip team's timer can report such endpoints slightly better than
  sign-off does.
- The metal-only ECO was rehearsed with one change only, on release 1.2's layout (runs
  metal-eco-2 and metal-eco-3, at commit 3b8b29b), and not on the layouts of 1.3, 1.4 or 1.5; the
  bench, power and the project's own checks other than the routed-clock report were not run on
  the rehearsed layout.
- The timing views carry no derates, so the chip must derate the `acc` cell again (Quesnel-ACC
  integration notes, Hand-off views); only one arc of each kind was compared.
- The hand-off constraints are one file per mode and corner, because sign-off's budgets count from
  a reference register that differs between the corners. Their read-back hides the sign-off tool
  with `unshare`, which needs user namespaces.
- Spare flops are plain reset flops, so a bit that a metal fix adds is outside the scan chains.
- Mutant 19 (lane 1's step clear after a stop) survives. `make formal` proves it equivalent at
  lane 1's outputs provided the update operands of a pass that clears the step are zero, and that
  condition is only tested, by the restart check over the bench runs (Quesnel-ACC verification,
  Surviving mutants). Mutants 12 and 107 are caught only by the root-gate testbench, which counts
  for mutants but not at a release.
- The router does not see the corner of a fixed trunk's extended line end, and beside a fixed
  trunk it keeps only the kit's spacing, not the trunk rule's: in run release-11 it left four
  signal wires on Metal5 0.12 to 0.14 um from one, and its checker reported none. The trunk
  spacing stage (`make trunk-space`) stands in for it. It measures the spacing on Metal4 and
  Metal5 between trunk shapes and every other net's wires, vias, patch rectangles and supply
  shapes against the trunk rule's 0.42 um, and routes the nets inside it again; other rules and
  the lower layers are left to sign-off's routing and DRC checks. The cause inside the router
  was not found.
- The flow's route check (the router's checker over the whole block) acts only on markers
  between nets, and leaves the markers within one net (27 on run release-17) to sign-off's
  routing and DRC checks, which pass on the same layout.
- In the route's own session, the ECO's detailed route moved fixed trunk routes (runs release-7
  and release-8); the ECO therefore runs in a session of its own, where it moved none (runs eco-4,
  eco-5, release-11, release-12). Why the first session moved them was not found.
- The ECO's detailed route also reroutes untouched nets near its changes, leaf clock nets among
  them, so every figure is taken after that route. Fast-corner hold ends at +0.036 ns, under
  the ECO's own 0.05 ns margin (1.4: +0.035 ns).
- The flow's `flow-inputs` step re-dates a kept build in the order of its files' dates, and files
  that an earlier re-dating left with equal dates come out in the order of their names, so a later
  `make` on a kept build can start synthesis again (twice in run reference-1). A single `make
  signoff` from an empty build folder is not affected, and the step was not changed for this
  layout.
- The stricter antenna deck (`make antenna-strict`, outside sign-off) is not part of sign-off; on
  release-17's GDS it found no item (release 1.4's GDS: eight Ant.b items at 212.6, which up to 220
  may stand).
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
| `make signoff` | the flow from a clean checkout to GDS, the hand-off views, `signoff run signoff/acc.toml`, and the own checks (on 8 threads from an empty build folder, about 1 hour 10 minutes to the hand-off views and 45 minutes for sign-off and the own checks in run release-17) |
| `make final` | the flow to GDS into build/flow: synthesis to global route, the trunk stage (`make trunks`), the route with its ECO session, the trunk spacing stage (`make trunk-space`), fill and GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC into build/handoff, each read back (`make handoff-bad` must fail) |
| `scripts/delivery_reports.sh [BUILD] [OUT] [EXCERPT...]` | short excerpts of a finished `make signoff` build into runs/release, the insertion delay of each clock branch among them; name excerpts (such as `worst_paths`) to write only those |
| `make worst-paths` | the ten worst setup and hold paths of each mode and corner with their largest stage, and the endpoints within 50 and 100 ps, for runs/release/worst_paths.txt; it fails when a slack is more than 1 ps from sign-off's, and `make worst-paths-bad` must fail |
| `make bench` | bench through `signoff run signoff/acc.toml --only lock,design,bench` |
| `make cases` | regenerate tests/cases from the model |
| `python3 model/check_detector.py [--start-ups 200 --processes 10]` | the side detectors on the model against the ranges of the specification (80 s), and with `--start-ups` every judged pair from the core reset over 8,700 runs (outside CI); `--absolute` must fail |
| `make cts-report`, `make place-report` | timing after the tree or placement at both corners; after the tree also each branch's latency and padding |
| `make clock-report`, `make clock-branches`, `make scan-flush`, `make four-state`, `make idle-power`, `make gated-share`, `make utilization` | the own checks (doc/verification.rst, Own checks), each with a `-bad` target that must fail |
| `make spare-cells` | the spare cells of the final layout against the listings from placement, with their largest distance to any row site; `make spare-cells-bad` must fail |
| `make metal-eco ECO=NAME`, `make metal-eco-signoff ECO=NAME` | a metal-only ECO from eco/NAME on the final database into a flow variant of its own, and its sign-off with `signoff/acc_NAME.toml`; `make metal-eco-bad` must fail |
| `make handoff-derates` | one arc of each kind in the timing views against the block's timing with and without the derates; `make handoff-derates-bad` must fail |
| `tclsh scripts/stage_timing.tcl BUILD` | setup slack and failing endpoints of a build at each stage of the flow |
| `make route-check-bad`, `make trunk-space-bad` | bad inputs for the flow's own route check and trunk spacing stage, which must fail |
| `make antenna-strict` | the kit's antenna deck in a stricter form on the GDS (13 minutes on release-17's build); `make antenna-strict-bad` must fail |
| `make picture PICTURE_STAGE=6_final` | the layout picture |
| `make formal`, `make formal-bad` | the proofs of mutants 109 and 19 and the lane restart check, and their bad variants, which must fail (outside CI) |
| `make unit-size` | logic cells of each unit from a synthesis that keeps the units apart; `make unit-size-bad` must fail |

Build output goes to build/, which can be a link to a cache folder. The flow starts afresh when
the content of rtl/, flow/ or constraints/ changes, and otherwise keeps its results across
checkouts. Run records are in runs/ (runs/runs.csv lists every run).
