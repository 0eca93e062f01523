Release run of 1.2: run release-14
==================================

Run ``release-14`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of commit cd42d24 with an empty build folder, on 8 threads, from 15:28. The
flow ran from synthesis (``flow: inputs changed, the build starts afresh``)
to the GDS by 16:50, and the hand-off views were written by 16:54. The
hand-off read-back then stopped the run on one mode and corner (below), so
sign-off and the own checks did not run in that pass. After the fix to the
read-back (commit 19d5003), ``scripts/signoff.sh`` with
``SIGNOFF_ARGS=--record`` ran in a fresh clone of 19d5003 on the same build,
from 18:50: sign-off, then every own check. Commit 19d5003 changes only
scripts/handoff_sdc_check.tcl and scripts/handoff_sdc_slack.tcl, which are no
flow input, so the layout, the views and the SDC files are those that the
cold pass built. No single ``make signoff`` went from an empty build folder
to the verdict.

Flow
----

The flow repeated run spares-2 up to the route: the same setup at every
stage, the same ECO (71 nets routed again, two antenna repairs) and the same
result on its extraction (``ECO after: slow setup wns 0.079``, fast hold
+0.045 ns). The trunk spacing stage, which now reads the router's patch
rectangles (commit cd42d24), found the Metal4 pair that sign-off had found on
spares-2, and two more pairs that the earlier version of the stage had also
found there:

.. code-block:: text

   trunk_space: round 0, 5 pairs closer than the spacing
   trunk_space:   _013112_ and clknet_2_1__leaf__096254_ on Metal4, 0.193 um apart at (637.15, 923.76) um
   trunk_space:   net11071 and clknet_leaf_34_g_lane[0].lane_clk_regs on Metal4, 0.180 um apart at (713.95, 603.96) um
   trunk_space:   g_lane[1].u_lane.u_product_multiply.qi_low[10] and _096235_ on Metal5, 0.200 um apart at (1169.00, 392.12) um
   trunk_space: wires of 3 nets dropped, 21 trunk shapes blocked
   trunk_space: round 1, 0 pairs closer than the spacing

Setup at the slow corner by stage (``tclsh scripts/stage_timing.tcl`` and
``make place-report`` on this build; 1.1 is run release-13's build):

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

Hand-off read-back
------------------

The read-back of the hand-off constraints passed the hidden step and three of
the four mode and corner pairs, and failed on ``scan_shift`` at the fast
corner:

.. code-block:: text

   handoff_sdc_check: differs: ends max|setup|u_front_end.u_lower.u_channel_filter.product_2[20]$_DFFE_PN0P_/D: hand-off 37.140168, project 37.140133
   ... five more endpoints of the same register, each 32 to 36 fs apart
   handoff_sdc_check: FAIL: scan_shift fast: 6 slacks differ from the project's constraints

Sign-off's ``sta.tsv`` of this layout (``signoff run --only slack``) gives the
writer's values, 37.140133 ns with the path from
``u_front_end.coefficient[10]``. In the read-back session the timer kept the
path from ``coefficient[11]`` as the endpoint's worst (37.140171 ns), while
``report_checks -from coefficient[10]`` in the same session gives 37.140133
ns, to the femtosecond the writer's and sign-off's. The two paths join at
``_098626_``, whose output arrivals from its two inputs are 35 fs apart, and
the timer's search kept the other one. The constraints are therefore the
same, and the difference lies in the search. Where an endpoint's worst
slack differs (at most 20 endpoints; more fail unexamined), the read-back
now times the paths from the other session's start points to those
endpoints in one query, and accepts an endpoint only when the path from its
own start point has exactly the other session's slack. Commit 19d5003 did
the same with one query per endpoint, enumerating 100 paths to it; that is
the version that ran in this run's own checks. A query per endpoint took
about two minutes, and enumerating 20 paths found only one of the six, so
the final script (commit e0fc19d) puts all endpoints in one query from
their start points, which found all six on this build in 20 minutes for
the mode and corner. ``make handoff-sdc-bad`` (the in_valid budget moved
by 0.1 ns) still fails, with seven endpoints and the port slacks
different.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 89 s
   PASS  routing      6 of 6 items passed, 307 s
   PASS  lvs          11 of 11 items passed, 473 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acc: 30 passed; not applicable: frozen, levels, faults, record

=====================================  ==============================  ==============================
figure                                 1.1, release-12                 1.2, release-14
=====================================  ==============================  ==============================
setup, func, slow / typ / fast         +0.032 / +2.381 / +3.058 ns     +0.079 / +2.308 / +3.011 ns
hold, func, slow / typ / fast          +0.137 / +0.102 / +0.019 ns     +0.184 / +0.126 / +0.045 ns
setup, scan_shift, slow / typ / fast   +18.796 / +20.649 / +21.718 ns  +18.856 / +20.683 / +21.738 ns
hold, scan_shift, slow / typ / fast    +0.137 / +0.102 / +0.019 ns     +0.184 / +0.126 / +0.045 ns
placed cells, cell area                59,505, 853,962 um2             60,111, 864,772 um2
utilization                            53.89%                          54.36%
workload power (typical)               50.13 mW                        50.09 mW
clock power                            14.57 mW                        14.60 mW
IR drop, worst rail                    0.089%                          0.062%
port skew, clock latency               0.380 ns, 2.18 ns               0.432 ns, 2.25 ns
wire, vias                             2,213,794 um, 379,985           2,218,546 um, 381,832
routing markers, DRC                   0, 0                            0, 0
=====================================  ==============================  ==============================

The layout has 606 more placed cells than 1.1's: the 846 spare and tie
cells, and 240 fewer other cells from the repair steps, the tree and the
ECO, which were not broken down. The cell area grew by 10,810 um2, which
raises the utilization by 0.47 points. Setup at the slow corner is 0.047 ns
better because the route ECO started from -0.251 ns on one endpoint instead
of -0.711 ns and sized it past its margin; the stage table shows the
placement with spares ahead of 1.1 from placement on, for reasons not
analysed further. At the fast and typical corners setup is 0.047 and 0.073
ns lower, with several nanoseconds to spare. Fast hold is 0.026 ns higher:
the ECO's hold repair, which keeps a 0.05 ns margin, ended at +0.045 ns this
time against +0.019 ns in 1.1; the cause was not analysed. Workload power is
0.04 mW lower and clock power 0.03 mW higher; neither was analysed.

Own checks
----------

``scripts/signoff.sh`` ran the own checks after sign-off, on the same build:

.. code-block:: text

   PASS  scan_flush
   PASS  four_state
   PASS  idle_power       idle 9.00% of full load (3.7627 of 41.8263 mW), at most 15.0%
   PASS  gated_share      4249 of 4401 flops behind sg13g2_slgcp_1, 96.5%; 94 clocked from sg13g2_tielo
   PASS  utilization      54.36%, 60111 cells 864772 um2
   PASS  clock_trunks     470 trunk nets on Metal4, Metal5 at double width and spacing
   PASS  clock_branches
   PASS  spare_cells      846 spares in 47 clusters unchanged since placement
   PASS  grade

The hand-off constraints' own check (``make handoff-sdc-check``, the version
of 19d5003) passed the hidden step, ``func`` at the slow corner and ``func``
at the fast corner, with every port slack and every endpoint slack equal to
the writer's and to sign-off's ``sta.tsv``. Comparing with sign-off's file
made each session take about 33 minutes, so ``scripts/signoff.sh`` was
stopped in ``scan_shift`` at the slow corner at 20:35, before its last two
sessions and the derates check. ``scan_shift`` at both corners then ran side
by side, with the version of e0fc19d, in a clone of that commit:
both passed at 21:14, every port slack equal to the writer's and to sign-off's, and at the fast corner the six endpoints accepted through sign-off's own path (``worst path here 37.140168, the other session's worst path timed here 37.140133``). ``make handoff-derates`` in the same clone passed at both
corners (every arc equal to the timing without the derates, and not with
them).

``make handoff-sdc-bad`` with e0fc19d's version stopped with ``Ambiguous
command name "sta::find_port"`` when it came to time the paths from the
``in_valid`` port: it failed, but on a script error and not on its
differing slacks. Commit 598e89f finds the port with ``get_ports``. With that fix, in a clone
of 3b8b29b on this build, the bad case fails on its slacks, as it must:

.. code-block:: text

   handoff_sdc_check: differs: ports in_valid: hand-off input 1.170435 0.774011, project input 1.070435 0.774011
   handoff_sdc_check: differs: ends max|setup|u_sequencer.hold_valid$_DFF_PN0_/D: hand-off 2.402155, project 2.302155
   handoff_sdc_check: FAIL: func slow: 15 slacks differ from the project's constraints and sign-off

The 33 minutes of each session were spent reading the slack files, not
timing: the reader edited each part of its facts inside the whole dict, which
Tcl then copied on every line, so one file of 53,000 lines took 13 minutes.
Commit 3b8b29b builds each part in a variable of its own (0.2 s, the same
facts on a 9,000-line sample). ``make handoff-sdc-check`` in the clone of
3b8b29b on this build then passed the hidden step and all four mode and
corner pairs against the writer and sign-off in under two minutes (21:45 to
21:47), the six ``scan_shift`` fast endpoints through sign-off's own path as
before, and the bad case failed 24 seconds later.

Idle power rose from 8.93% to 9.00% of load: the idle standard-cell power
from 3.739 to 3.763 mW, the load power fell from 41.862 to 41.826 mW. The
spare and tie cells only leak (every input is tied), and the leakage of all
60,111 cells is 0.013 mW in sign-off's power check, so the spares account for
well under 0.001 mW of it. The rest of the change is in the clock network,
whose power under the workload rose by 0.03 mW (14.57 to 14.60 mW); it was
not broken down further. The gated share counts the 94 spare flops as
ungated, since their clock pin is tied; without them it is 4,249 of 4,307
(98.7%), as in 1.1.

Also on this build, in the clone of cd42d24: ``make antenna-strict`` (8
items, all Ant.b at 201.2, none above 220), ``make place-report`` for the
stage table, ``make picture PICTURE_STAGE=6_final`` (runs/routed.png) and the
metal-only rehearsal (runs/metal-eco-2.rst), and the delivery excerpts in
runs/release/ by ``scripts/delivery_reports.sh`` in a clone of e0fc19d.
``make handoff-bad`` (ring_do's pin dropped from the abstract) failed as it
must: ``handoff_check: FAIL: port ring_do has no pin in acc.lef``.

Release run
-----------

``signoff run signoff/acc.toml --release --out build/signoff/release`` in a
fresh clone of e0fc19d on the same build, from 20:05 to 20:18:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 113 s
   PASS  routing      6 of 6 items passed, 313 s
   PASS  lvs          11 of 11 items passed, 540 s
   PASS  drc          3 of 3 items passed, 559 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acc: 31 passed; not applicable: frozen, levels, faults

