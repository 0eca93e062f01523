Release run of 1.1: SIGNOFF PASS
================================

Run ``release-12``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 799949f on 8 threads, from 03:04 to 03:49. Its build folder was the one
of run ``release-11`` (a fresh clone of 95007f0 with an empty build folder).
The flow's inputs (rtl/, flow/, constraints/) are the same in both commits,
so the flow kept release-11's results up to the route (``flow: inputs
unchanged, results kept``), and the new trunk spacing stage, the fill, the
GDS, the hand-off views, sign-off and the own checks ran again. It was not
started from an empty build folder; that run is release-11, up to the route.

Then, on the same build, ``signoff run signoff/acc.toml --release`` ran in a
fresh clone of commit 88da18f (run ``release-12-release``, below), and
``make handoff-check``, ``make handoff-bad``, ``make antenna-strict``,
``make picture PICTURE_STAGE=6_final`` and ``scripts/delivery_reports.sh``
ran in the clone of 799949f. runs/release/ holds the excerpts and
runs/routed.png the picture.

Trunk spacing stage
-------------------

.. code-block:: text

   trunk_space: 17771 trunk boxes against 43761 boxes of other nets on Metal4 Metal5
   trunk_space: round 0, 8 pairs closer than the spacing
   trunk_space:   _011569_ and clknet_5_6__leaf_g_lane[1].lane_clk_regs on Metal5, 0.126 um apart at (1212.26, 237.04) um
   trunk_space:   _060393_ and clknet_5_5__leaf_g_lane[1].lane_clk_regs on Metal5, 0.120 um apart at (1394.52, 156.82) um
   trunk_space:   net11111 and _096239_ on Metal5, 0.144 um apart at (1189.20, 792.38) um
   trunk_space:   sample_q[9] and clknet_0__096267_ on Metal5, 0.144 um apart at (286.32, 1011.10) um
   trunk_space: wires of 4 nets dropped, 31 trunk shapes blocked
   trunk_space: router ended with 0 violations
   Clock trunks: trunk spacing round 0, 713 trunks as the trunk stage routed them
   trunk_space: round 1, 0 pairs closer than the spacing

(Each place is listed twice in the log, once for each of two trunk boxes.)

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1488 s
   SIGNOFF PASS acc: 30 passed; not applicable: frozen, levels, faults, record
   PASS  scan_flush
   PASS  four_state
   PASS  idle_power
   PASS  gated_share
   PASS  utilization
   PASS  clock_trunks
   PASS  clock_branches
   PASS  grade

``record`` had nothing to compare, since ``--record`` wrote runs/signoff.csv;
the release run compares with it.

=====================================  ==============================  ==============================
figure                                 release-11 (95007f0)            release-12 (799949f)
=====================================  ==============================  ==============================
setup, func, slow / typ / fast         +0.032 / +2.381 / +3.058 ns     +0.032 / +2.381 / +3.058 ns
hold, func, slow / typ / fast          +0.137 / +0.102 / +0.019 ns     +0.137 / +0.102 / +0.019 ns
setup, scan_shift, slow / typ / fast   +18.796 / +20.649 / +21.718 ns  +18.796 / +20.649 / +21.718 ns
hold, scan_shift, slow / typ / fast    +0.137 / +0.102 / +0.019 ns     +0.137 / +0.102 / +0.019 ns
routing markers, DRC                   4, 7 (M5.b)                     0, 0
rebuilt views                          slow view 2.9% off              equal within 1%
idle power, gated share                8.93%, 98.7%                    8.93%, 98.7%
utilization, placed cells              53.89%, 59,505                  53.89%, 59,505
routed-clock report                    PASS, 466 trunk nets            PASS, 466 trunk nets
=====================================  ==============================  ==============================

Other figures of release-12: workload power 50.13 mW at the typical corner
(clock 14.57 mW, SRAMs 8.88 mW); IR drop 0.089% (VSS) with every TopMetal1
pin a source; clock latency 2.18 ns, port skew 0.380 ns, clock slew 67 ps;
wire 2,213,794 um and 379,985 vias.

Insertion delay of each clock branch (slow corner, ``make clock-branches`` on
the hand-off parasitics, from runs/release/clock_branches.txt):

.. code-block:: text

   branch                            clock     flops     min     max    mean  macro pins  macro min  macro max
   g_lane[0].u_gate.u_cell           clk        1162   2.212   2.500   2.367           3      2.098      2.116
   g_lane[1].u_gate.u_cell           clk        1098   2.166   2.485   2.310           3      2.052      2.070
   u_gate_front_end.u_cell           clk        1080   2.320   2.649   2.392           1      2.174      2.174
   u_gate_nlms.u_cell                clk         481   2.291   2.583   2.346           1      2.127      2.127
   u_ring.u_crossing.u_gate.u_cell   clk          38   2.594   2.599   2.596           0          -          -
   port clk                          clk         325   2.215   2.777   2.443           0          -          -
   port ring_clk                     ring_clk    123   1.114   1.246   1.170           0          -          -

After the sign-off run
----------------------

* ``make handoff-check``: PASS, 95 signal pins in acc.lef for 95 ports, and
  the GDS check PASS. ``make handoff-bad``: failed as it must
  (``handoff_check: FAIL: port ring_do has no pin in acc.lef``).
* ``make antenna-strict`` on the final GDS: PASS, 28 items, every one a
  cumulative metal ratio (Ant.b) from 202.8 to 209.1, within the 220 that may
  stand; no item of another rule. It ran in 12 minutes.
* The hand-off Liberty views differ from release-11's by at most 2 ps and are
  committed in views/ (commit d44a3fe).

Release run
-----------

Run ``release-12-release``: ``signoff run signoff/acc.toml --release --out
build/signoff/release`` in a fresh clone of commit 88da18f, whose
runs/signoff.csv holds release-12's recorded figures and whose views/ hold its
hand-off views, on release-12's build, from 03:53 to 04:01.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  routing      6 of 6 items passed, 265 s
   PASS  lvs          11 of 11 items passed, 451 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acc: 31 passed; not applicable: frozen, levels, faults

The release bars pass: nothing is open and the record is within its bounds.
