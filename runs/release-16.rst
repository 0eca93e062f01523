Release run of 1.4: run release-16
==================================

Run ``release-16`` is ``make signoff`` of commit ef3bfc2 in a clean clone
with an empty build folder and an empty build cache, on 8 threads, from
15:55 to 17:40. Commit ef3bfc2 has the flow inputs of 718b074 and the
hand-off views and recorded figures of run ``peak-4``, which laid out the
same inputs. No file was copied into the build, re-dated or run by hand
before the single ``make``.

=====================================  ========  ==============================================
step                                   end       note
=====================================  ========  ==============================================
synthesis to global routing            16:09     global-route repair ends at -0.229 ns
trunk stage                            16:16     705 of 705 trunks on Metal4 and Metal5
route (16:37) and its ECO session      16:55     ``ECO after: slow setup wns 0.102``, fast hold
                                                 wns 0.035
trunk spacing, fill, GDS               16:57     9 shapes of 6 nets in round 0, none in round 1
hand-off views and their read-back     17:00     four mode and corner pairs PASS
sign-off                               17:23     ``SIGNOFF PASS``, 31 checks
own checks                             17:40     all 11 PASS
=====================================  ========  ==============================================

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 446 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acc: 31 passed; not applicable: frozen, levels, faults

The views that the run wrote equal the committed ones byte for byte, and the
route ECO reports the same slacks as run ``peak-4``, so the flow repeated
the layout exactly. Every own check passed: scan_flush, four_state,
idle_power (9.24%), gated_share (96.6%, 4,337 of 4,489 flops), utilization
(55.13%), clock_trunks (461 trunk nets, closest other net 0.420 um),
clock_branches, spare_cells (846 cells in 47 clusters), grade, handoff_sdc
(every port and endpoint slack equal to the writer's and sign-off's at both
modes and corners) and handoff_derates.

=============================  ==================  ==================
figure                         reference-2 (1.3)   release-16 (1.4)
=============================  ==================  ==================
setup slack, func, slow        +0.069 ns           +0.102 ns
hold slack, func, fast         +0.036 ns           +0.035 ns
logic cells at synthesis       50,169              50,798
placed cells                   60,886              61,353
utilization                    54.58%              55.13%
workload power (typical)       49.77 mW            49.48 mW
idle power                     9.01%               9.24%
static IR drop, worst rail     0.053%              0.077%
trunk nets                     466                 461
=============================  ==================  ==================

After sign-off, ``make worst-paths`` passed within 1 ps of sign-off at every
mode and corner, ``scripts/delivery_reports.sh`` wrote the excerpts in
runs/release from this build, and runs/release/liberty_derates.txt is the
report of its own check ``handoff_derates``. ``signoff run signoff/acc.toml
--release`` on the same build in the same clone gave ``SIGNOFF PASS`` with 31
checks (17:44 to 17:52); its DRC left out the kit's extra rules, as the
command does for a release of over 10,000 cells. Not run on this layout: the
metal-only rehearsal.

``make antenna-strict`` on this build (17:56 to 18:07) found eight items, all
Ant.b at a cumulative ratio of 212.6, none above 220 and none of another
rule:

.. code-block:: text

   Ant.b_TopMetal2   acc           1198.965   646.870     212.6  Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4stands
   8 items, 8 stand, 0 fail
   antenna_report: PASS

Fast-corner hold ends at +0.035 ns, under the route ECO's own margin of
0.05 ns, as in release 1.3 (+0.036 ns).
