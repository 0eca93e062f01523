Second pass: outline, hub feed for the ungated sinks, tree fanout and scan port buffers
=========================================================================================

Run ``pass-2``: the flow of commit 8933922 from floorplan to GDS in a
development build on 7 threads (synthesis equal to run ``signoff-3``), then
``signoff run signoff/acc.toml`` and the own checks on that build. Its ECO
hook judged hold on OpenRCX extraction, which read slow-corner hold at -0.879 ns
and setup at +0.114 ns, far from sign-off's figures, so that trial was dropped
and the committed hook is the one of ``signoff-3``. The ECO changed four nets.

Changes, each from a miss of run ``signoff-3``:

- The core grows to 1862.88 by 1243.62 um (die 1888.11 by 1258.74 um), sized
  for 53% with the routed cell area of ``signoff-3``. The CI placement check
  holds the placed design to 49%.
- The ungated sinks of ``clk`` (20 registers and 3 gates) take their clock from a
  ``sg13g2_buf_16`` in the hub instead of the port.
- Tree buffers over the fanout limit of 8 get their loads split by position
  (12 buffers on 4 nets, which had 32, 32, 16 and 16 loads).
- Each scan port gets a ``sg13g2_buf_1`` at its pin.
- The flow's hold margin rises from 0.05 to 0.1 ns.

Results
-------

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
   OPEN  slack        39 of 42 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/port_skew/*: nothing fails under the pending row acc:clocks:port_skew/*: remove the row
   FAIL  record       15 of 17 items passed
         fail core_area_um2: 2.3167e+06, recorded as 2.0967e+06 (within 4.19e+04)
   PASS  drc          3 of 3 items passed, 1412 s

The two failures are of the bookkeeping: the pending list still held the port
skew, which now passes, and runs/signoff.csv holds the outline of
``signoff-3``. Both follow in the commit of this pass and its ``--record`` run.

============================  ================================  ================================
figure                        signoff-3                         pass-2
============================  ================================  ================================
setup, func, slow             -0.644 ns, 91 endpoints           -0.696 ns, 80 endpoints
hold, func, fast              -0.045 ns, 6 endpoints            -0.027 ns, 5 endpoints
hold, func, slow / typ        +0.024 / +0.059 ns                +0.029 / +0.091 ns
port skew                     0.553 ns (limit 0.5)              met
slew over limit               32 pins, worst 1.154 ns           12 pins, worst 1.524 ns
tree fanout over 8            4 buffers                         none
scan ports without a buffer   8                                 none
SRAM A_DOUT load              64.6 fF (limit 64)                64.64 fF
placed cells, cell area       59,811, 834,414 um2               60,236, 841,608 um2
utilization                   58.61%                            53.36%
wire length                   2.24 m                            2.22 m
workload power, clock         50.92 mW, 15.26 mW                51.07 mW, 15.28 mW
idle power                    20.41% (8.68 of 42.51 mW)         19.46% (8.30 of 42.66 mW)
IR drop                       0.07%                             0.06%
DRC, LVS, router              0, clean, 0                       0, clean, 0
scan flush, gated share       PASS, 98.5%                       PASS, 98.5%
routed-clock report           356 problems                      398 problems
============================  ================================  ================================

The worst slew is now on a placement buffer's input whose long net carries an
antenna diode, and on scan links at the turns of the chains. The worst setup
path is unchanged in kind (``u_front_end.shift[0]`` into
``u_upper.level_delta[9]``). The new hold misses are lane 0's step register
into its lane step register. Global-route repair ended at -0.814 ns, and the
flow's hold repair at 0.044 ns against its 0.1 ns margin (RSZ-0064).

Not run on this build: the CI steps, ``make handoff``, the four-state
simulation and the grade check (neither depends on the layout changes).
