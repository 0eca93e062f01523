Spare cells in the layout: runs spares-1 and spares-2
=====================================================

Both runs took the synthesis, floorplan and I/O placement of run
``release-13`` (the flow inputs before global placement are the same) and ran
the flow from global placement with the spare cells of commit 44a127c and its
fixes, 8 threads each.

Run ``spares-1`` first stopped in global routing: the spare step had marked
the spares do-not-touch before ``global_connect``, which then skipped them
(``[WARNING ODB-0383] spare_ring_8 is marked do not touch and will be skipped
in global connections``), so no spare had a supply. The supplies are now
connected first. Its second try routed and reached the route ECO, which
stopped in its antenna repair:

.. code-block:: text

   ECO: antenna _042135_ at place12236/A, Metal3 ratio 235.43 against 200.00
   Error: eco_session.tcl, 28 invalid command name "NULL"

The ECO session counted its diodes from 1, and ``route_diode_1`` already
existed from the route's own session, so odb created no cell. The repair now
skips names in use, and a diode that cannot be created stops the flow with
its name (commit 133981b). In release 1.1 the ECO never had to repair an
antenna, so the fault had not shown. The ECO session was then run again on
the same database and the run went on to the GDS. Icarus then refused its
placed netlist, because each spare tie net had the name of its tie cell;
the nets now end in ``_net`` (commit dee9794). Run ``spares-2`` is that
corrected flow. Its ECO stopped in the same way, before the fix reached its
checkout, and its route step was run again with the fix. Its layout should
be the one a clean run of the same flow builds, but no such run was made.

Setup by stage
--------------

Slow corner, ``tclsh scripts/stage_timing.tcl`` on the two builds (release
1.1 is the build of run ``release-13``). Placement is ``make place-report``
on ``3_place.odb``; the tree and global route rows are the first and last
rows of the flow's repair tables; the route rows are the ECO session's own
extraction.

==========================  ==================  ==================
stage                       1.1 WNS, failing    1.2 WNS, failing
==========================  ==================  ==================
placement                   -0.146 ns, 7        -0.107 ns, 7
tree, before repair         -0.704 ns, 84       -0.640 ns, 68
tree, after repair          +0.003 ns, 0        +0.003 ns, 0
global route, before repair -0.835 ns, 320      -0.811 ns, 312
global route, after repair  -0.271 ns, 26       -0.195 ns, 21
route, before the ECO       -0.711 ns (count    -0.251 ns, 1
                            not printed)
route, after the ECO        +0.032 ns           +0.079 ns, 0
==========================  ==================  ==================

The spares did not make the ECO's task larger: before the ECO, setup was
0.46 ns better than in 1.1 and one endpoint failed. The ECO met setup in its
first pass and a fast-corner hold endpoint at -0.001 ns in its second, and
ended at +0.079 ns setup and +0.045 ns fast hold on its extraction. It
repaired two antennas of nets that it had rerouted (one round), and 15
slew and 1 capacitance misses, against 8 and 1 in 1.1. Global routing had no
overflow (22.42% of Metal2 to Metal5 in use). The trunk stage routed 711
trunk routes (713 in 1.1) and the trunk spacing stage rerouted two nets.

Placement checks
----------------

On ``3_place.odb`` of spares-2: ``make check-floorplan`` PASS (placed
utilization 50.7%, the same eight chains with the same lengths and end
flops as release-13), ``make scan-flush`` and ``make four-state`` PASS, the
early sign-off run PASS, and ``signoff run`` of ``structure``, ``equiv`` and
``crossings`` on the placed netlist PASS with the spares in it. On the final
layout ``make spare-cells`` passes: 846 spares in 47 clusters unchanged since
placement, every input on a spare tie cell, every output open, largest
distance 260.1 um. ``make spare-cells-bad`` failed as it must on the placed
database.

The hand-off views of spares-2 have the same abstract as 1.1's, and new
Liberty timing views, which are committed in views/.

A clean ``make ci`` (clone of 8600e78, empty build and HOME) passed 16 of 16
checks in about 11 minutes.

Sign-off
--------

``signoff run signoff/acc.toml`` on the build of spares-2, with the views of
commit 2c04738:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 469 s
         fail rules/Metal_Spacing/Metal4: 1 in .../routing/violations.txt: _013112_ and clknet_2_1__leaf__096254_ at 637.150 923.765 um
   FAIL  drc          3 of 4 items passed, 1706 s
         fail rule/M4.b: 2 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (637.15, 923.76) in acc, (637.15, 923.76) in acc
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL acc (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, levels, faults
   figures: ... power_mw=50.095 ... setup_slack_ns=0.079274 hold_slack_ns=0.044971 timed_endpoints=26633 ...

In the DEF the signal net has a Via4 at (636.96, 923.16) um with a Metal4
patch rectangle up to (637.06, 923.73), and the trunk, on its 0.40 um rule,
runs up from a line end extended to y = 923.80 at x = 637.24 to 637.64. The
corners are about 0.19 um apart. The trunk spacing stage measured 0 pairs
closer than the spacing on the same database, also after it was made aware of
the width and run spacing (0.24 um); it reads the wire's paths and vias, and
most likely not the router's patch rectangles, which would explain the miss.
That is not fixed and not proved. The own checks that ran pass: idle power
9.00% (3.76 of 41.83 mW), scan flush, four-state, gated share 96.5%,
utilization 54.36%, the routed-clock report (470 trunk nets), clock branches
(after commit 4852101), grade, spare cells and the derate check.

Run spares-3: the patch rectangles
----------------------------------

The path iterator that the trunk spacing stage used (``dbWirePathItr``)
returns the wire's segments and vias but skips its patch rectangles, which
the router adds for minimum area at via stacks. In spares-2's DEF the patch
is ``NEW Metal4 ( 636960 923160 ) RECT ( -100 0 100 570 )``, which runs up
to y = 923.73 um. The stage now also reads every patch from the wire's
encoding (commit cd42d24). Measured on spares-2's routed database with no
round of rerouting, it finds the pair that sign-off found:

.. code-block:: text

   trunk_space: 19619 trunk boxes against 46815 boxes of other nets on Metal4 Metal5
   trunk_space: round 0, 1 pairs closer than the spacing
   trunk_space:   _013112_ and clknet_2_1__leaf__096254_ on Metal4, 0.193 um apart at (637.15, 923.76) um
   Error: trunk_space: 1 pairs closer than the spacing after 0 rounds

Run ``spares-3`` is a copy of spares-2's build in a clone of cd42d24, where
``make final`` ran the trunk spacing stage again (one net dropped and routed
again, then 0 pairs), the fill and the GDS, and ``make handoff-views`` wrote
the views. ``signoff run signoff/acc.toml --only routing,drc,lvs,antenna``
on it:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 43 s
   PASS  routing      6 of 6 items passed, 212 s
   PASS  lvs          11 of 11 items passed, 394 s
   PASS  drc          3 of 3 items passed, 1414 s
   SIGNOFF PARTIAL acc (not signed off): 4 passed; not run: ...

Only these four checks were run on spares-3. ``make trunk-space-bad`` with
the change still fails on its planted wire (0.141 um on Metal5), and lists
the patch pair beside it on spares-2's database.
