First sign-off run from a clean checkout
========================================

Run ``signoff-1``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 098ffd4, on 8 threads. The route step stopped in the ECO:

.. code-block:: text

   ECO before: slow setup wns -0.793 tns -85.707, hold wns 0.081 tns 0.000
   ECO before: fast setup wns 2.832 tns 0.000, hold wns 0.019 tns 0.000
   [INFO RSZ-0046] Found 233 endpoints with hold violations.
   ECO: 451 nets to route again
   Error: detail_route.tcl, 73 GRT-0116

Hold was met on the global-route estimates, but the 0.1 ns margin made the
repair resize cells on 451 nets, and their incremental global route across the
routed wires ended in congestion. Commit 687a27d runs the ECO only on a hold
violation and lets its incremental route accept congestion. The same clone,
updated to 687a27d (which changes only the ECO hook), was given
``make signoff`` again, and make restarted from the route step. Stage times:
placement 4 min, tree 5 min, global route with repair 35 min, detailed route
16 min, final reports and GDS 2 min, ``signoff run`` 28 min (DRC 23 min).

The signoff run ended in ``SIGNOFF FAIL``: its pending list still held the
removal row of run ``full-1``, under which nothing failed any more, and did not
list the port skew. Run ``signoff-2`` is ``signoff run`` again on the same
build, in the same clone updated to commit cbcef5f, whose pending list holds
this run's misses with their figures.

Results
-------

.. code-block:: text

   FAIL  slack        39 of 43 items passed
   FAIL  clocks       15 of 16 items passed
   PASS  drc          3 of 3 items passed, 1375 s
   PASS  lvs          11 of 11 items passed, 465 s
   SIGNOFF FAIL acc (not signed off): 26 passed; failed: slack, clocks; open: electrical

=========================================  ==========================================
figure                                     value
=========================================  ==========================================
setup slack, func, slow / typ / fast       -0.644 / +2.043 / +2.892 ns (91 endpoints)
hold slack, func, slow / typ / fast        +0.024 / +0.059 / -0.045 ns (6 endpoints)
setup slack, scan_shift, slow / fast       +18.02 / +21.40 ns
hold slack, scan_shift, slow / typ / fast  +0.024 / +0.059 / -0.045 ns
clock latency, skew, slew (typ)            2.64 ns, 0.92 ns, 87 ps
port skew                                  0.553 ns against 0.5 ns
workload power (typ)                       50.92 mW, of which clock 15.26 mW, SRAMs 9.06 mW
static IR drop                             0.88 mV (0.07%), fed over the TopMetal1 pins
DRC, LVS, router violations                0, clean, 0
synthesized cells, placed cells            95,105 with ABC buffers (46,489 logic), 59,811
cell area, utilization                     834,414 um2, 58.6%
wire length                                2.24 m, 371,010 vias
=========================================  ==========================================

The own checks on the same database:

==================  ========  ==============================================================
check               result    figure
==================  ========  ==============================================================
scan-flush          PASS      chains 0 to 6 of 529 or 530 flops, chain 7 of 123
four-state          PASS      no output unknown after reset, with four samples sent
idle-power          FAIL      8.68 of 42.51 mW, 20.41% (limit 15%)
gated-share         PASS      3,769 of 3,827 flops behind a gate, 98.5%
utilization         FAIL      58.61% against 53% within 3 points
clock-report        FAIL      256 of 532 trunk nets with Metal2 or Metal3 pieces outside
                              their pin stacks (6.0 mm against 66.8 mm on Metal4 and Metal5)
grade-check         PASS      constraints/grade.tcl equals the script's output
==================  ========  ==============================================================

Against run ``full-1``, setup is 0.36 ns worse. The worst paths now start at
the front end's CORDIC shift register and end in the detector's level
difference, and global-route repair left 0.79 ns of estimated miss after
35 minutes. The slew and capacitance margins before routing halved the slew
misses (61 to 32 pins) and brought the SRAM output from 75 fF to 64.6 fF.
Clock-tree power fell from 17.28 to 15.26 mW with the gates closed outside
their working cycles.

Not checked in this run: the antenna ratio of the nets at the SRAM pins with
the stricter deck that the kit's antenna deck allows (the routed check passed
on the LEF's rules), and static IR drop with the chip's real bumps, since the
grid is fed over all its TopMetal1 pins.

Run ``signoff-2``
-----------------

``signoff run signoff/acc.toml --record`` on the same build, with the pending
list of commit cbcef5f:

.. code-block:: text

   SIGNOFF OPEN acc (not signed off): 26 passed; open: slack, clocks, electrical

Its figures equal those of ``signoff-1``, and it wrote runs/signoff.csv
(generated by ``signoff run --record``; do not edit). The own checks of
``make signoff`` in this clone ended:

.. code-block:: text

   PASS  scan_flush
   PASS  four_state
   OPEN  idle_power  (listed in signoff/pending)
   PASS  gated_share
   OPEN  utilization  (listed in signoff/pending)
   OPEN  clock_trunks  (listed in signoff/pending)
   PASS  grade

``make signoff`` itself exited 1, because the verdict of its own ``signoff run``
was ``SIGNOFF FAIL``.
