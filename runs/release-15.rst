Release run of 1.2 from an empty build: run release-15
====================================================

Run ``release-15`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 3b8b29b with an empty build folder, on 8 threads, from 21:45
to 00:15 (2 hours 30 minutes). It is the first single run of release 1.2
that goes from an empty build folder to the verdict. Commit 3b8b29b has the
flow inputs of cd42d24 (run release-14) and the hand-off read-back's fixes of
19d5003, 598e89f and 3b8b29b, none of them a flow input.

=====================================  ========  =====================================
step                                   end       note
=====================================  ========  =====================================
synthesis                              21:47     ``flow: inputs changed, the build starts afresh``
floorplan and placement                21:53
tree                                   21:55
global route with its repair           22:21
trunk stage                            22:29
route and its ECO session              23:16     ``ECO after: slow setup wns 0.079``
trunk spacing, fill, GDS               23:24     5 pairs in round 0, none in round 1
hand-off views and their read-back     23:29     ``handoff_sdc_check``: hidden step and four pairs PASS
sign-off                               23:57     DRC 1,595 s of it
own checks                             00:15
=====================================  ========  =====================================

The layout is the one of run release-14. The GDS differs from release-14's
only in the time stamps of its library and structure records (6,513,435
records compared, the stamps blanked), the netlist, the abstract and the
slow and fast Liberty views are equal byte for byte, and the SPEF files
equal but for their date lines. The four hand-off SDC files are equal byte
for byte. The ECO's summary lines and the trunk
spacing stage's rounds repeat release-14's, and ``--record`` wrote the same
15 figures to runs/signoff.csv (no difference in the clone).

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 96 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  lvs          11 of 11 items passed, 510 s
   PASS  drc          3 of 3 items passed, 1595 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acc: 30 passed; not applicable: frozen, levels, faults, record

Slack in ns from sign-off's report, with the change from release 1.1 (run
release-12):

==========  ======  ==================  ==================
mode        corner  setup               hold
==========  ======  ==================  ==================
func        slow    +0.079 (+0.047)     +0.184 (+0.047)
func        typ     +2.308 (-0.073)     +0.126 (+0.024)
func        fast    +3.011 (-0.047)     +0.045 (+0.026)
scan_shift  slow    +18.856 (+0.060)    +0.184 (+0.047)
scan_shift  typ     +20.683 (+0.034)    +0.126 (+0.024)
scan_shift  fast    +21.738 (+0.020)    +0.045 (+0.026)
==========  ======  ==================  ==================

Own checks
----------

Every own check ran inside ``scripts/signoff.sh`` and passed:

.. code-block:: text

   PASS  scan_flush        8 chains, lengths 597 to 598 and 123, 0 mismatches
   PASS  four_state
   PASS  idle_power        idle 9.00% of full load, at most 15.0%
   PASS  gated_share       4249 of 4401 flops behind sg13g2_slgcp_1, 96.5%
   PASS  utilization       54.36%
   PASS  clock_trunks      470 trunk nets on Metal4, Metal5 at double width and spacing
   PASS  clock_branches    4315 clock pins on 7 branches
   PASS  spare_cells       846 spares held to their listing, ties and open outputs
   PASS  grade
   PASS  handoff_sdc       hidden step, func and scan_shift at both corners against sign-off
   PASS  handoff_derates   every arc equals the timing without derates, and not with

The hand-off read-back against sign-off took about two minutes for the four
mode and corner pairs, against 33 minutes for each pair in run release-14,
and at the fast ``scan_shift`` corner it again accepted the six endpoints
whose worst path in the read-back is 32 to 36 fs better than sign-off's,
each through sign-off's own path.

Release run and bad cases
-------------------------

``signoff run signoff/acc.toml --release --out build/signoff/release`` in
the same clone (no file changed by the run) on this build, from 00:15 to
00:25:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 107 s
   PASS  lvs          11 of 11 items passed, 505 s
   PASS  drc          3 of 3 items passed, 533 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acc: 31 passed; not applicable: frozen, levels, faults

In the same clone after it, the bad cases failed as they must:

.. code-block:: text

   make handoff-bad       handoff_check: FAIL: port ring_do has no pin in acc.lef
   make handoff-sdc-bad   handoff_sdc_check: FAIL: func slow: 15 slacks differ from the project's constraints and sign-off

``make worst-paths`` held every mode and corner's worst setup and hold slack
to sign-off's within 1 ps (the largest difference 1 fs, ``scan_shift`` fast
setup), and ``scripts/delivery_reports.sh`` wrote the excerpts in
runs/release/ from this build. Against the excerpts from release-14's build
only runs/release/handoff_sdc.txt changed (it came from an earlier build
before) and the build folder named in signoff_summary.txt.

``make antenna-strict`` on this build (the deck ran in 11 minutes 51
seconds) found the eight items of release-14, all Ant.b at a ratio of 201.2,
none above 220 and none of another rule:

.. code-block:: text

   Ant.b_Metal4      acc           1567.920    64.537     201.2  Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4stands
   8 items, 8 stand, 0 fail
   antenna_report: PASS

The metal-only rehearsal was repeated on this build (run ``metal-eco-3``,
runs/metal-eco-2.rst): ``[frozen]`` 3 of 3, 20 checks passing, slack
+0.079 ns setup and +0.045 ns hold. The layout picture was not made again;
runs/routed.png shows the same layout from release-14's build.
