# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Placed layout, run place-1](runs/placed.png)

The block is not signed off. The RTL, the model, the bench and the flow through placement are in
place; the clock tree, scan stitching, routing, GDS and the full sign-off have not been run.

## Targets and measured figures

| target | limit | measured | run, commit |
|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | bench, 13308ff |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | bench, 13308ff |
| bench runs on the RTL | all pass | 12 of 12 | bench, 13308ff |
| mutants caught | 85% / 70% | pass, 6 survivors (see doc/verification.rst) | mutants, a1b37d5 |
| RTL coverage | 90% lines and branches | 100% lines, 98% branches | coverage, 13308ff |
| synthesized cells | planned 34,000, ceiling 68,000 | 46,136 with `LANES` = 2 | place-1, 13308ff |
| placed setup slack, slow corner | no worse than -0.38 ns at placement | WNS -0.255 ns, TNS -1.414 ns | place-1, 13308ff |
| utilization | 53% | 52.8% (outline 1797.39 x 1198.26 um) | place-1, 13308ff |
| constraints (`signoff --early`) | sdc, constrained, exceptions pass | PARTIAL, those pass | place-1, 13308ff |
| CI (`.ci/run`) | aim at 20 minutes | 12 of 12 checks pass in 19 min 53 s | CI, 40228c1 |
| workload cancellation (model) | no limit | 16.3 dB over outputs 500 to 999 | model, fb784fe |
| setup and hold after routing, both modes and corners | 0 ns | not run | |
| clock transitions, trunk layers | 0.4 ns, Metal4 and Metal5 | not run | |
| idle power share, gated flops | at most 15%, at least 90% | not run; 98% of flops behind a root or a fine gate in run trial-synth | |
| static IR drop | 2% per rail | not run | |
| DRC and LVS | clean | not run | |

## What is closed and what is open

Closed: the specification (doc/), the bit-exact model and its cases, the full-size RTL, the
self-checking bench, constraints for `func` and `scan_shift`, the grade set-up script, and the flow
through detailed placement with its own floorplan, pin, macro, power-grid and placement hooks.

Open:

- Scan chains are not stitched. Scan flops are swapped in at the floorplan, and the clock gates'
  test enables are still tied low apart from the instantiated root gates.
- The clock tree, routing, GDS, the routed-clock report, the idle-power script and the full
  `signoff run` have not been run, so nothing after placement is measured.
- The power grid has Metal5 only across the SRAMs. Metal5 stripes across the whole core, as the
  plan drew them, stopped pdngen with PDN-0179 because they block the rails' vias to TopMetal1.
- Six mutants survive; doc/verification.rst lists each with its test or its reason.
- The detector thresholds are absolute. A wanted station above about 8,000 in amplitude can turn a
  detector on through the channel filter's skirt (seen in the model), so the lanes then run.

## Tools

The project needs the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout, Tcl, Python 3 with
numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks (`.ci/run` installs packages and calls it) |
| `make cases` | regenerate tests/cases from the model |
| `make bench` | bench through `signoff run signoff/acc.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make place-report` | placed timing at both corners |
| `make picture` | the layout picture |

Build output goes to build/, which can be a link to a cache folder. The figures above come from
commit 13308ff unless the table names another.
