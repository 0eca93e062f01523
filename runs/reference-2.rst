Release run of 1.3: run reference-2
===================================

Run ``reference-2`` lays out commit 459ddb7, which gives a trunk pad turned
across its via the minimum area by itself, and signs it off. It ran in a
build folder of its own on 8 threads. The results up to global routing were
copied from run ``reference-1``, because commits c906667 and 459ddb7 change
only the trunk stage's files, which synthesis to global routing do not read.
Those copied results are equal byte for byte to a cold build of c906667 in a
third folder (synthesis to ``3_2_place_iop``, compared). The build's files
were given distinct dates in the order of the flow's stages before each
``make`` (runs/reference-1.rst, Re-dated build).

=====================================  ========  ==============================================
step                                   end       note
=====================================  ========  ==============================================
trunk stage                            10:52     pads turned into their cells, 0 outside
route and its design-rule check        11:04     0 markers between nets, 27 within one net, no
                                                 Min Area among them (30 in reference-1)
route ECO in its own session           11:17     ``ECO after: slow setup wns 0.069``
trunk spacing, fill, GDS               11:25     22 shapes of 12 nets in round 0, none in round 1
hand-off views and their read-back     11:33     four mode and corner pairs PASS; views equal
                                                 to reference-1's
sign-off and own checks                12:18     ``SIGNOFF PASS``, 30 checks
=====================================  ========  ==============================================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clone of a0f6190 with an
empty signoff/pending, whose flow inputs, views and sign-off configuration
are those of 459ddb7:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 244 s
   PASS  lvs          11 of 11 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS acc: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed: scan_flush, four_state, idle_power (9.01%),
gated_share (96.6%), utilization (54.58%), clock_trunks (466 trunk nets,
closest other net 0.420 um on Metal4 and Metal5), clock_branches,
spare_cells, grade, handoff_sdc and handoff_derates.

Every figure of sign-off's report equals run ``reference-1``'s but the
router and DRC counts, which fall from 30 to 0. The hand-off views are equal
byte for byte to reference-1's, so views/ did not change.

=============================  ==================  ==================
figure                         reference-1         reference-2
=============================  ==================  ==================
Min Area markers in the route  30                  0
sign-off routing items         5 of 6              6 of 6
DRC (M3.d)                     30                  0
setup slack, slow              +0.069 ns           +0.069 ns
hold slack, fast               +0.036 ns           +0.036 ns
=============================  ==================  ==================

After sign-off, ``make worst-paths`` passed within 1 ps of sign-off at every
mode and corner, and ``scripts/delivery_reports.sh`` wrote the excerpts in
runs/release from this build (liberty_derates.txt, which the script does not
write, is still that of run ``release-13``). Not run on this layout:
``signoff run --release``, the stricter antenna deck and the metal-only
rehearsal.

