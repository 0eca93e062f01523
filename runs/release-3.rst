Release run with the setup and electrical ECO
=============================================

Run ``release-3``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit fe65cd2, with an empty build folder, on 8 threads. It ran without a
stop in 1 hour 13 minutes (12:18 to 13:31). ``scripts/delivery_reports.sh``
then wrote the excerpts in runs/release/ and ``make picture`` drew
runs/routed.png from its final database.

Run ``release-2`` (commit 45d3c04) had stopped in the route ECO, because the
route step does not receive the flow's ``MACRO_PLACE_HALO``, which the ECO
read to place its pin buffers. Its figures before the ECO equalled those of
``release-1``. Commit 620860a gives the ECO a setting of its own
(``ECO_MACRO_PIN_GAP``), and fe65cd2 adds only records and the pending list.

The ECO printed:

.. code-block:: text

   ECO before: slow setup wns -0.051 tns -0.051, hold wns 0.142 tns 0.000
   ECO before: fast setup wns 3.081 tns 0.000, hold wns 0.012 tns 0.000
   ECO before: 7 slew and 2 capacitance violations
   ECO: 80 nets to route again
   ECO: 0 rounds of antenna repair
   ECO after: slow setup wns 0.168 tns 0.000, hold wns 0.160 tns 0.000
   ECO after: fast setup wns 3.081 tns 0.000, hold wns 0.027 tns 0.000
   ECO after: 0 slew and 0 capacitance violations

It added the 13 buffers beside SRAM pins of run ``eco-3``, resized the same
flop and five gates, and needed no antenna repair, where the driver run of
``eco-3`` needed one round. Its last figures equal sign-off's to the
picosecond.

The verdict and the own checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 82 s
   PASS  slack        42 of 42 items passed, 84 s
   PASS  drc          3 of 3 items passed, 1350 s
   SIGNOFF PASS acc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  scan_flush
   PASS  four_state
   PASS  idle_power
   PASS  gated_share
   PASS  utilization
   OPEN  clock_trunks  (listed in signoff/pending)
   PASS  grade

The block is not signed off, because the routed-clock report, one of the
project's own checks, still fails.

====================================  ==============================  ==============================
figure                                release-1 (d84c644)             release-3 (fe65cd2)
====================================  ==============================  ==============================
setup, func, slow / typ / fast        -0.051 / +2.454 / +3.099 ns     +0.168 / +2.454 / +3.100 ns
hold, func, slow / typ / fast         +0.166 / +0.128 / +0.029 ns     +0.160 / +0.086 / +0.027 ns
setup, scan_shift, slow / typ / fast  +18.83 / +20.72 / +21.79 ns     +18.83 / +20.72 / +21.80 ns
slew, capacitance                     7 slew, 2 capacitance           none
placed cells, cell area               59,107, 848,609 um2             59,120, 848,863 um2
utilization                           53.66%                          53.67%
idle power                            9.11% (3.78 of 41.47 mW)        9.10% (3.78 of 41.47 mW)
gated share                           98.7%                           98.7%
workload power                        49.74 mW                        49.74 mW
IR drop                               0.077%                          0.077%
clock latency (mean, slow), skew      2.29 ns, port skew 0.41 ns      2.30 ns, port skew 0.41 ns
routed-clock report                   683 problems on 469 trunks      682 problems on 469 trunks
DRC, LVS, router, antennas            0, clean, 0, met                0, clean, 0, met
====================================  ==============================  ==============================

The tree is built as in ``release-1`` (88 delay buffers). The insertion delay
per branch was not measured again on this build. The ECO reroutes some clock
nets near its changes (run ``eco-3``), so the per-branch figures of
``release-1`` can be off by tens of picoseconds here.

Not run on this build: the stricter antenna deck, IR drop with the chip's
bumps and the per-branch clock report. ``make handoff`` then ran in the same
clone and read every view back (``handoff_check: PASS``). Its timing models
are now written without driving cells, and ``clk`` to ``out_valid`` reads 2.71
to 4.02 ns slow and 1.14 to 1.68 ns fast, against 2.96 to 4.27 and 1.21 to
1.75 ns with the driving cells of release-1. ``make handoff-bad`` was not run
on this build.
