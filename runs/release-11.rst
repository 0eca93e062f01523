Release run with the ECO in its own session (failed at routing, DRC and rebuilt)
=================================================================================

Run ``release-11``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 95007f0, with an empty build folder
(/var/cache/acc-build/relD-build), on 8 threads. It ran without a stop in
1 hour 35 minutes (01:13 to 02:48), own checks included.
``scripts/delivery_reports.sh`` ran on its build afterwards; its excerpts
were kept outside the repository and are quoted below.

Route step
----------

.. code-block:: text

   Clock trunks: 713 trunks routed on Metal4 Metal5 as fixed wire, 3 diodes
   Clock trunks: main route, 713 trunks as the trunk stage routed them
   Route: 1 rounds of antenna repair
   Clock trunks: antenna repair, 713 trunks as the trunk stage routed them
   Route: design-rule check round 0, 0 markers between nets or with a cell, 65 within one net
   ECO: in a session of its own
   ECO before: slow setup wns -0.711 tns -2.449, hold wns 0.091 tns 0.000
   ECO before: fast setup wns 3.053 tns 0.000, hold wns 0.006 tns 0.000
   ECO before: 8 slew and 1 capacitance violations
   ECO pass 1: design-rule check round 0, 0 markers between nets or with a cell, 65 within one net
   Clock trunks: ECO, 713 trunks as the trunk stage routed them
   ECO after: slow setup wns -0.061 tns -0.061, hold wns 0.137 tns 0.000
   ECO pass 2: design-rule check round 0, 0 markers between nets or with a cell, 65 within one net
   Clock trunks: ECO, 713 trunks as the trunk stage routed them
   ECO after: slow setup wns 0.032 tns 0.000, hold wns 0.137 tns 0.000
   ECO after: fast setup wns 3.053 tns 0.000, hold wns 0.019 tns 0.000
   ECO after: 0 slew and 0 capacitance violations

The ECO lines equal those of the driver run ``eco-5`` on release-8's
database to the picosecond. No trunk was copied back at any point.

Sign-off
--------

``SIGNOFF FAIL``: 27 checks passed; routing, drc and rebuilt failed; frozen,
levels, faults and record had nothing to judge. LVS passed (0 opens, 0
shorts, 154,077 instances). Every own check passed, the routed-clock report
among them (466 trunk nets on Metal4 and Metal5 at double width and spacing).

.. code-block:: text

   FAIL  rebuilt      2 of 3 items passed
           fail views/acc_slow.lib: 2 entries differ from build/handoff/acc_slow.lib:
           acc/scan_mode/timing/rise_constraint/values (0.11534 against 0.11869), ...
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/Metal5: 4 ...: _011569_ and clknet_5_6__leaf_g_lane[1].lane_clk_regs
           at 1212.260 237.040 um, _060393_ and clknet_5_5__leaf_g_lane[1].lane_clk_regs at 1394.520
           156.820 um, _096239_ and net11111 at 1189.200 792.380 um and 1 more
   FAIL  drc          3 of 4 items passed
           fail rule/M5.b: 7 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (286.32, 1011.10)
           in acc, ... (1212.26, 237.04) in acc and 4 more
   PASS  scan_flush, four_state, idle_power, gated_share, utilization, clock_trunks,
         clock_branches, grade

=====================================  ==============================
figure                                 release-11 (95007f0)
=====================================  ==============================
setup, func, slow / typ / fast         +0.032 / +2.381 / +3.058 ns
hold, func, slow / typ / fast          +0.137 / +0.102 / +0.019 ns
setup, scan_shift, slow / typ / fast   +18.796 / +20.649 / +21.718 ns
hold, scan_shift, slow / typ / fast    +0.137 / +0.102 / +0.019 ns
workload power (typical)               50.13 mW
IR drop                                0.089% VSS, 0.050% VDD
idle power                             8.93% of load
gated share                            98.7% (4,249 of 4,307 flops)
utilization                            53.89% (59,505 cells, 853,962 um2)
=====================================  ==============================

Cause of the routing and DRC misses
-----------------------------------

All four places are on Metal5, each between a trunk's line end and a signal
wire that passes its corner. At 286.32, 1011.10 um the trunk
``clknet_0__096267_`` ends at (286.28, 1011.16) um (0.40 um wire with its
0.20 um extension past the Via4), and ``sample_q[9]`` runs from
(286.36, 1011.04) um: 0.08 um apart in x and 0.12 um in y, 0.144 um corner
to corner against 0.21 um. The router's checker, run by the flow on the
route's own database, reports none of the four, also with every wire type
set to ROUTED, with the non-default rules taken off, or with the trunks
written again as ROUTED wire (driver runs on this build). Sign-off's routing
check and the kit's deck (M5.b) find all four. The cause inside the router
was not found; the router evidently does not see the corner of a fixed
trunk's extended line end.

The rebuilt miss is the committed slow view, which came from release-7: the
new ECO changed the ``scan_mode`` setup and hold constraints by 3 ps (2.9%).

Fix
---

Commit 799949f adds a trunk spacing stage between the route and the fill
(``make trunk-space``). It measures every trunk shape on Metal4 and Metal5
against every other net's shape on the same layer from the database's own
wire geometry, corner to corner, and drops the wires of the nets closer than
the layer's spacing; the trunk shapes within 3 um of each place become
routing obstructions for one detailed route, which then sees the trunk's full
outline. Driver run ``trunk-space-1`` (6 threads) on a copy of this run's
routed database found exactly the four places (each twice, by two boxes),
dropped 4 nets, blocked 31 trunk shapes, and the router ended with 0
violations; the second measure found none. The same commit takes the slow and
fast Liberty views of this run into views/. Run ``release-12`` is
``make signoff`` in a fresh clone of 799949f on this run's build, with the
flow's inputs unchanged, so that only the new stage and what follows it ran.
