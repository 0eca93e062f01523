Release run with the trunk stage (failed at routing, DRC and LVS)
================================================================

Run ``release-7``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ce931e2, with an empty build folder, on 8 threads, started at 21:22.
The machine that held its build was replaced before the figures below were
committed, so its logs and databases are gone; the lines below were read off
its logs and reports while they existed. Commit 46766f0 added the LEF and
the two Liberty views that ``make handoff`` wrote on its build (views/).

Route step
----------

* Trunk stage: 713 nets on the trunk rule, routed alone on Metal4 and Metal5;
  the antenna check of the trunk nets found three sinks over the rule, which
  got one diode each on a free site (``clk`` at ``clkbuf_0_clk/A`` on Metal5,
  ratio 314.67; ``front_end_clk`` at ``delaybuf_13_clk/A`` on Metal4, 289.74;
  ``nlms_clk`` at ``delaybuf_30_clk/A`` on Metal4, 302.34). The trunk route
  after them was clean in its first round.
* Main route: every trunk as the trunk stage left it. The own antenna repair
  placed 8 diodes in one round; every trunk unchanged.
* ECO pass 1: slow setup -0.034 ns and 3 slew violations after its routes;
  the routes of 5 trunks had changed and were copied back from the trunk
  stage. ECO pass 2: slow setup +0.113 ns, 0 slew and 0 capacitance
  violations.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed; routing, drc and lvs failed; frozen,
rebuilt, levels, faults and record had nothing to judge.

=====================================  ==============================
figure                                 release-7 (ce931e2)
=====================================  ==============================
setup, func, slow / typ / fast         +0.113 / +2.381 / +3.058 ns
hold, func, slow / typ / fast          +0.137 / +0.102 / +0.017 ns
setup, scan_shift, slow / typ / fast   +18.79 / +20.64 / +21.71 ns
hold, scan_shift, slow / typ / fast    +0.137 / +0.102 / +0.017 ns
electrical, clocks                     19 of 19, 16 of 16 items
routing                                4 shorts (10 markers), 21 spacing
drc                                    24 (M2.b 1, M4.b 6, M4.e 5,
                                       M5.b 10, M5.e 2)
lvs                                    2 shorts
=====================================  ==============================

Cause of the routing, DRC and LVS misses
----------------------------------------

Every marker lies between a trunk and a signal net. The shorts lie on four of
the trunks that the ECO copied back (``clknet_4_1__leaf__096266_``,
``clknet_4_3__leaf__096266_``, ``clknet_2_0__leaf_clk_ungated_regs``,
``clknet_0_clk_ungated_regs``); LVS names the same two signal nets
(``net11311``, ``net14158``). The ECO's incremental global route had dropped
those trunks' wires, the ECO's detailed route had laid signal wires in their
room, and the copy back put the trunk wire on top of them. The detailed
route that followed reported 0 violations, because it checks only where it
routes, and no net was open. Other misses lie on Metal5 beside trunks that
were never changed (for example ``clknet_0__096267_`` with ``sample_q[9]``
at 286.32, 1011.10 um); their cause was not traced on this run.

Own checks read on this build
-----------------------------

``scan_flush`` and ``four_state`` passed; ``make antenna-strict`` (the kit's
antenna deck in its stricter form, on the GDS) passed with 12 items at ratios
202.8 to 209.1, all within 220; ``make handoff`` and its read-back passed
(95 ports), and ``make handoff-bad`` failed as it must (pin ``ring_do``
missing). The other own checks had not finished when the build was lost.

Fix
---

Run ``release-8`` (commit 46766f0, whose flow equals ce931e2's) repeated
release-7 from a clean clone on this machine up to the ECO: the same ECO lines
to the picosecond and the same five trunks copied back, after which it was
stopped by hand. On its pre-ECO database the router's checker, run over the
whole block, gave 65 markers, each a spacing of 0.04 to 0.2 um within one
trunk's own Metal4 shapes, and none between two nets; so the main route left
no trunk-to-signal miss, and release-7's misses came from the ECO.

The same ECO on that database loaded afresh (driver run ``eco-4``, 6 threads)
changed no trunk in either pass, and the checker found no marker between nets
after either pass. The route step therefore runs the ECO in a session of its
own (commit 95007f0), keeps the copy-back of changed trunks as a guard, now
before the detailed route as well as after it, and ends every route with the
checker over the whole block, rerouting the signal nets at its markers
(commits 46ed85f and cc0c0c1). Run ``eco-5`` ran the route hook itself on
release-8's routed database, with the ECO session it starts. The release run
with the fix is ``release-11``.
