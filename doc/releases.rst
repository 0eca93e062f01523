Quesnel-ACC releases
====================

Only the branch ``main`` is published, so each release is named here by its
commit and by the release run that built it from a clean checkout.

=======  =========  ==============  ===========================================================
release  commit     run             verdict
=======  =========  ==============  ===========================================================
1.1      RELCOMMIT  ``release-12``  RELVERDICT
1.0      a6895c3    ``release-1``   ``SIGNOFF OPEN``, not signed off: slow setup -0.051 ns on
                                    one endpoint, four electrical items, and the routed-clock
                                    report (683 problems on the trunks)
=======  =========  ==============  ===========================================================

Release 1.1
-----------

RELSUMMARY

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

The RTL, the bench, the constraints and the limits are the same as in 1.0.
