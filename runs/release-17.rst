Release run of 1.5: run release-17
==================================

Run ``release-17`` is ``make signoff`` of commit e084b71 in a clean clone
with an empty build folder, on 8 threads, from 20:57 to 22:50. Commit e084b71
has the flow inputs of release 1.3 (459ddb7): rtl/, flow/ and constraints/
are the same, and the side reference of release 1.3 is back (commit 22dc635).
Its hand-off views are release 1.3's, and its recorded figures were written
by run ``record-17`` on the build of run ``reference-2``, which laid out the
same inputs. No file was copied into the build, re-dated or run by hand
before the single ``make``.

Why the layout is release 1.3's
-------------------------------

Two side references that aimed to keep release 1.2's reach together with the
pair figure were laid out and stopped before the end, because reviews of
them on the model failed (design review, DR46 to DR51):

=============  =========  =================================================================
run            commit     stopped
=============  =========  =================================================================
``excess-1``   d2140d2    in the detailed route; global-route repair had ended at -0.554 ns
                          (67 endpoints, total -27.1 ns) in lane 1's sum paths
``excess-2``   2ba6c78    in the global route; the clock tree stage had ended at -0.100 ns
=============  =========  =================================================================

The second review found steady-state false sides with the peak-excess rule
(wanted 18,916 on 1 kHz with an upper neighbour of 10,235, lower side on from
pass 7,292), so release 1.5 takes release 1.3's rule back, and with it
release 1.3's layout.

=====================================  ========  ==============================================
step                                   end       note
=====================================  ========  ==============================================
synthesis to global routing            21:15     global-route repair ends at -0.265 ns
trunk stage                            21:24     700 of 700 trunks on Metal4 and Metal5, three
                                                 antenna rounds
route and its ECO session              21:53     ``ECO after: slow setup wns 0.069``, fast hold
                                                 wns 0.036
trunk spacing, fill, GDS               22:00     22 shapes of 12 nets in round 0, none in
                                                 round 1
hand-off views and their read-back     22:05     four mode and corner pairs PASS
sign-off                               22:34     ``SIGNOFF PASS``, 31 checks
own checks                             22:50     all 11 PASS
=====================================  ========  ==============================================

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 273 s
   PASS  lvs          11 of 11 items passed, 444 s
   PASS  drc          3 of 3 items passed, 1337 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acc: 31 passed; not applicable: frozen, levels, faults

The views that the run wrote equal the committed ones byte for byte, and
every recorded figure equals run ``reference-2``'s, so the flow repeated
release 1.3's layout exactly. Every own check passed: scan_flush,
four_state, idle_power (9.01%), gated_share (96.6%, 4,254 of 4,406 flops),
utilization (54.58%), clock_trunks (466 trunk nets, closest other net 0.420
um), clock_branches, spare_cells (846 cells), grade, handoff_sdc (every port
and endpoint slack equal to the writer's and sign-off's at both modes and
corners) and handoff_derates.

=============================  ==================  ==================
figure                         release-16 (1.4)    release-17 (1.5)
=============================  ==================  ==================
setup slack, func, slow        +0.102 ns           +0.069 ns
hold slack, func, fast         +0.035 ns           +0.036 ns
logic cells at synthesis       50,798              50,169
placed cells                   61,353              60,886
utilization                    55.13%              54.58%
workload power (typical)       49.48 mW            49.77 mW
idle power                     9.24%               9.01%
static IR drop, worst rail     0.077%              0.053%
trunk nets                     461                 466
=============================  ==================  ==================

``signoff run signoff/acc.toml --release`` on the same build in the same
clone gave ``SIGNOFF PASS`` with 31 checks (22:35 to 22:44, beside the own
checks). After sign-off, ``make worst-paths`` passed within 1 ps of sign-off
at every mode and corner, ``scripts/delivery_reports.sh`` wrote the excerpts
in runs/release from this build, runs/release/liberty_derates.txt is the
report of its own check ``handoff_derates``, and runs/routed.png is this
build's layout picture (``make picture PICTURE_STAGE=6_final``).

``make antenna-strict`` on this build (22:51 to 23:04) found no item:

.. code-block:: text

   0 items, 0 stand, 0 fail
   antenna_report: PASS

Fast-corner hold ends at +0.036 ns, under the route ECO's own margin of
0.05 ns, as in release 1.3. Not run on this layout: the metal-only rehearsal,
which runs at commit 3b8b29b.
