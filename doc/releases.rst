Quesnel-ACC releases
====================

Only the branch ``main`` is published, so each release is named here by its
commit and by the release run that built it from a clean checkout.

=======  =========  ==============  ===========================================================
release  commit     run             verdict
=======  =========  ==============  ===========================================================
1.1      88da18f    ``release-12``  ``SIGNOFF PASS``, signed off; ``signoff run --release``
                                    on the same build: ``SIGNOFF PASS`` (31 checks)
1.0      a6895c3    ``release-1``   ``SIGNOFF OPEN``, not signed off: slow setup -0.051 ns on
                                    one endpoint, four electrical items, and the routed-clock
                                    report (683 problems on the trunks)
=======  =========  ==============  ===========================================================

Release 1.2, in progress
------------------------

Release 1.2 is not released yet. Its changes are in main: spare cells in the
base layers (Quesnel-ACC specification, Spare cells), a metal-only ECO stage
with a rehearsal (Metal-only ECO), hand-off constraints that read without the
sign-off tool's files, a check of the derates in the timing views, and the ten
worst paths of each mode and corner in the delivery reports. The RTL and the
limits are those of 1.1. Its layout was built by run ``spares-2``
(runs/spares-2.rst). The cold ``make signoff`` of its release commit from an
empty build folder, and the ``--release`` run on that build, are still to be
run, and until then 1.1 stays the release.

Release 1.1
-----------

Release 1.1 is signed off. Run ``release-12`` (``make signoff`` in a clean
clone of 799949f, on the build of run ``release-11``, whose flow inputs are
the same) gives ``SIGNOFF PASS`` at level ``acc`` with 30 checks passing and
every own check passing, the routed-clock report among them (466 trunk nets
on Metal4 and Metal5 at double width and spacing). ``signoff run --release``
on that build, in a clean clone of 88da18f, gives ``SIGNOFF PASS`` with 31
checks. Commit 88da18f differs from 799949f only in records, the committed
hand-off views of release-12 and its recorded figures. Setup slack is
+0.032 ns and hold slack +0.019 ns at their worst corners; idle power is
8.93% of load (runs/release-12.rst).

Changes from 1.0:

* The clock trunks are routed in a stage of their own between global and
  detailed routing, alone on Metal4 and Metal5, with their antenna diodes
  placed on free sites. The route step keeps them as fixed wire and stops if a
  later route gives a trunk a pin or leaves it changed (runs ``trunks-2`` and
  ``trunks-3``).
* ``clk`` has its pin on Metal5 on the west edge and ``ring_clk`` on Metal4 on
  the north edge. The other pins moved along their edges (Quesnel-ACC
  integration notes, Ports by edge).
* Each route ends with the router's checker over the whole block, and the
  signal nets at its markers are routed again. The ECO runs in an OpenROAD
  session of its own, since in the route's session its detailed route moved
  fixed trunks (run ``release-7``). A trunk spacing stage after the route
  measures every trunk shape against the other nets' shapes and routes the
  nets that come too close again (run ``release-11``).
* The route ECO works on the extraction: SRAM pins near their limits get a
  buffer beside the pin, weak drivers a stronger cell or a buffer, setup is
  repaired by sizing, hold by buffers, in up to two passes. It keeps off the
  trunks. It closed the setup and electrical misses of 1.0 (runs ``eco-3``,
  ``release-3``).
* The hand-off timing views are written without the SDC's driving cells, one
  corner a session, and the LEF and both Liberty views are committed in
  views/, where every ``make signoff`` compares them with the views it builds.
* New own reports: the insertion delay of each clock branch
  (``make clock-branches``) and the kit's antenna deck in its stricter form
  (``make antenna-strict``). The routed-clock report checks its own layer
  summary.
* The proofs of the surviving mutants 19 and 109 (``make formal``).

Between 1.0 and 1.1 the RTL changed only in the style of its code (commit
84625b0: step labels, file titles, one unused procedure removed), the
functional constraints gained a switch that leaves out the driving cells for
the hand-off views (45d3c04), and the bench gained the lane restart check
(566429f). The limits are the same.
