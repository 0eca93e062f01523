First full run to GDS and sign-off
==================================

Run ``full-1``: the tree of commit e1807db, ``make final`` on 8 threads
(placement 6 min, tree 4 min, global route with repair 17 min, detailed route
14 min, antenna repair and ECO 9 min), then ``signoff run signoff/acc.toml``
on the routed database in a work tree of commit 09499e0, which holds the same
RTL (28 min, of which DRC 25 min). The lock check was not applicable there,
because that work tree has no copy of the locked limits beside it.

The first ECO stopped the route stage:

.. code-block:: text

   ECO before: slow setup wns -0.564 tns -25.121, hold wns -0.026 tns -0.048
   Error: detail_route.tcl, 73 can't read "::env(HOLD_SLACK_MARGIN)": no such variable

The route stage erases the flow's variables of other stages, so the ECO now
has ``ECO_HOLD_MARGIN`` and writes the router's database before it changes
anything. The second route of the same global route ended with no router
violation and repaired the two hold misses (``ECO after: ... hold wns 0.097``).

Sign-off
--------

.. code-block:: text

   FAIL  electrical   4 of 19 items passed
   FAIL  slack        34 of 42 items passed
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  lvs          11 of 11 items passed, 572 s
   ERROR record       runs/signoff.csv has no row for acc
   SIGNOFF FAIL acc (not signed off): 26 passed; failed: slack, electrical, record

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup slack, func, slow / typ / fast   -0.286 / +1.990 / +2.853 ns
hold slack, func, slow / typ / fast    +0.020 / +0.036 / -0.042 ns
hold slack, scan_shift, slow           -2.053 ns (crossings timed as synchronous)
clock latency, skew, slew (typ)        2.70 ns, 0.845 ns, 72 ps
port skew                              0.470 ns
power on the workload run (typ)        52.64 mW, of which clock 17.28 mW, macros 9.25 mW
static IR drop                         0.74 mV (0.06%), fed over the TopMetal1 pins
DRC, LVS, router violations            0, clean, 0
placed cells, utilization              58,480, 58.0% (cells and macros over the core)
wire length                            2.23 m, 368,025 vias
=====================================  ==============================================

Causes and fixes
----------------

- The scan_shift hold misses (35 endpoints, -2.05 ns) were the ring-to-core
  crossings, timed as synchronous because both clocks run in phase while
  shifting. The scan_shift constraints now bound them as in func; a re-run of
  ``--only slack`` on this database left 11 hold endpoints, those of func.
- The removal misses are the reset synchronizer's own flops, which ``rst_n``
  reaches directly while the other flops get it through the bypass and its
  buffers. The ECO now times removal from ``rst_n``.
- The fast-corner hold misses are the write data of lane 1's coefficient SRAM
  (-0.042 ns); the ECO's hold margin went from 0.05 to 0.1 ns.
- The setup misses are 21 endpoints of the channel filter's product stage; not
  yet addressed.
- Electrical: 61 slew misses (scan data pins, worst 1.64 ns), one SRAM output
  at 75 fF against its 64 fF limit, and two sink clusters of the tree with
  fanouts of 32 and 16. The ECO now runs repair_design with 20% margins; the
  clock fanouts need a change in the tree.

Routed clock
------------

``make clock-report`` on this database lists 553 trunk nets with the
``clock_trunk`` rule. Their wire is 29.1 mm on Metal4 and 41.0 mm on Metal5 at
0.40 um, and 5.5 mm on Metal2 and Metal3 at 0.20 um on 311 nets, in jogs of
2 to 17 um near pins that fall outside the pin stacks. The report fails with
439 problems. The global route kept the trunks on Metal4 and Metal5; the
detailed router leaves its guides near pins.
