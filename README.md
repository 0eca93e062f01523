# Quesnel-ACC

`acc` is an FM adjacent-channel canceller for a car-radio tuner on IHP SG13G2. It takes complex
baseband at 912 kS/s from the channel decimator, regenerates a constant-envelope reference of the
neighbouring station at +200 kHz and at -200 kHz, and subtracts the interference that a complex
NLMS filter of 96 taps per side estimates from both references. The core runs at 133 MHz at the
slow corner (1.08 V, 125 C) with six SRAM macros, and settings come over the chip's register ring.

![Routed layout, run signoff-1](runs/routed.png)

The block is not signed off. `make signoff` has run without a stop from a clean checkout of
commit 764533d to GDS, through every sign-off check and the own checks (run signoff-3,
runs/signoff-3.rst): `SIGNOFF OPEN` (26 checks pass; slack, clocks and electrical are open), and
the own checks gave scan flush, four-state, gated share and grade PASS, with idle power,
utilization and the routed-clock report open. Its figures equal those of the earlier runs
signoff-1 and signoff-2 on commit 687a27d, which the table names. Every miss stands in
signoff/pending with its figure. The RTL is frozen (doc/specification.rst, RTL freeze).

## Targets and measured figures

Figures come from run signoff-1 (commit 687a27d) unless the row names another. Run signoff-3
(commit 764533d, clean checkout) gave every figure of the sign-off and own-check rows again.

| target | limit | measured | run |
|---|---|---|---|
| samples per pass (`bench_sample_cycles`) | at most 128 cycles | 124 | signoff-1 |
| latency (`bench_latency_samples`) | at most 40 samples | 33 | signoff-1 |
| bench on RTL, synthesized and final netlists | all pass | 12 of 12 runs; gatesim 24 of 24 items | signoff-1 |
| mutants caught | 85% / 70% | 93.3% / 90.0%, 4 survivors (doc/verification.rst) | signoff-1 |
| RTL coverage | 90% lines and branches | 100% lines, 98.4% branches | signoff-1 |
| cells | planned 34,000, ceiling 68,000 | 46,489 logic cells at synthesis; 59,811 placed | signoff-1 |
| setup slack, func, slow / typ / fast | 0 ns | -0.644 (91 endpoints) / +2.043 / +2.892 ns | signoff-1 |
| hold slack, func, slow / typ / fast | 0 ns | +0.024 / +0.059 / -0.045 ns (6 endpoints) | signoff-1 |
| setup slack, scan_shift, slow / fast | 0 ns | +18.02 / +21.40 ns | signoff-1 |
| hold slack, scan_shift, slow / typ / fast | 0 ns | +0.024 / +0.059 / -0.045 ns | signoff-1 |
| clock transitions | 0.4 ns on clock nets | no clock pin over its limit; 87 ps at typical | signoff-1 |
| port skew | 0.5 ns | 0.553 ns (two sequencer registers) | signoff-1 |
| data transitions, capacitance, fanout | 1.0 ns, Liberty | 32 pins over 1.0 ns (worst 1.154), one SRAM output at 64.6 fF, four tree buffers with fanout 32 | signoff-1 |
| clock trunks on Metal4 and Metal5 at double width | all trunk wire | 66.8 mm at 0.40 um; 6.0 mm of Metal2 and Metal3 jogs on 256 of 532 trunk nets | signoff-1, `make clock-report` |
| workload power (typical corner) | no limit | 50.92 mW, of which clock 15.26 mW and SRAMs 9.06 mW | signoff-1 |
| idle standard-cell power | at most 15% of load | 20.41% (8.68 of 42.51 mW) | signoff-1, `make idle-power` |
| flops behind clock gates | at least 90% | 98.5% (3,769 of 3,827) | signoff-1, `make gated-share` |
| static IR drop | 2% per rail | 0.07% (0.88 mV), fed over all TopMetal1 pins | signoff-1 |
| utilization | 53% | 58.6% after routing; 53.9% at placement | signoff-1 |
| DRC and LVS | clean | 0 violations; LVS clean; router 0 | signoff-1 |
| scan chains | 8 chains, flushed | chains 0 to 6 of 529 or 530 flops, chain 7 of 123; flush passes | signoff-1, `make scan-flush` |
| control outputs after reset (Icarus, four-state) | none unknown | none unknown | signoff-1, `make four-state` |
| CI (`.ci/run`) | aim at 20 minutes | 16 of 16 checks pass (flow stages reused from a cached build) | CI, 687a27d |

## What is closed and what is open

Closed: the specification, the bit-exact model and its cases, the RTL (frozen), the
self-checking bench, constraints for `func` and `scan_shift`, the grade set-up script, and the
flow to GDS with its own floorplan, pin, macro, power-grid, scan, clock, routing and ECO hooks.
In run signoff-1 these sign-off checks pass: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals.

Open, each with its figure in signoff/pending:

- Setup at the slow corner misses by 0.644 ns on 91 endpoints, from the front end's CORDIC shift
  register into the detector's level difference and in the channel filter's product stage.
- Fast-corner hold into lane 1's coefficient SRAM write data misses by 0.045 ns on 6 endpoints.
  The routed ECO judges hold on global-route estimates, which read it met.
- Port skew at two sequencer registers is 0.553 ns against 0.5 ns.
- Electrical: 32 slew misses, one SRAM output 0.6 fF over its limit, four tree buffers with a
  fanout of 32, and the eight `scan_out` ports without a port buffer (the chains are stitched after
  the port buffers are placed).
- Idle power is 20.41% of full load against 15%. About 225 `sg13g2_buf_16` delay buffers that
  the tree builder adds for balancing run in idle (runs/power-1.rst).
- Utilization is 58.6% after routing against 53%. Measured on this pass's placed area (cells
  736,249 um2 and macros 394,490 um2 in run signoff-1), the outline at 53% is a core of
  1788.00 by 1194.48 um in a die of 1813.23 by 1209.60 um (2,193,283 um2).
- The routed-clock report fails: the detailed router leaves short Metal2 and Metal3 jogs on 256
  trunk nets.
- Four mutants survive; two are argued, one is set aside by the scan-port entry, one is not
  analysed (doc/verification.rst).
- The plan's clock advance of about 0.3 ns at the SRAM clock pins was not built: the tree builder
  balances them with their lane's flops, and the advance was not measured in this pass.
- Not checked: the stricter antenna deck at the SRAM pins, and IR drop with the chip's bumps.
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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC into build/handoff |
| `make bench` | bench through `signoff run signoff/acc.toml --only lock,design,bench` |
| `make cases` | regenerate tests/cases from the model |
| `make cts-report`, `make place-report` | timing after the tree or placement at both corners |
| `make clock-report`, `make scan-flush`, `make four-state`, `make idle-power`, `make gated-share`, `make utilization` | the own checks (doc/verification.rst, Own checks), each with a `-bad` target that must fail |
| `make picture PICTURE_STAGE=6_final` | the layout picture |

Build output goes to build/, which can be a link to a cache folder. Run records are in runs/.
