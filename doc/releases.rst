Quesnel-ACC releases
====================

Only the branch ``main`` is published, so each release is named here by its
commit and by the release run that built it from a clean checkout.

=======  =========  ===============  ===========================================================
release  commit     run              verdict
=======  =========  ===============  ===========================================================
1.5      e084b71    ``release-17``   ``SIGNOFF PASS``, signed off (31 checks, every own check
                                     passing), from one ``make signoff`` of a clean checkout;
                                     ``signoff run --release`` on the same build: ``SIGNOFF PASS``
                                     (31 checks)
1.4      ef3bfc2    ``release-16``   ``SIGNOFF PASS``, signed off (31 checks, every own check
                                     passing), from one ``make signoff`` of a clean checkout;
                                     ``signoff run --release`` on the same build: ``SIGNOFF PASS``
                                     (31 checks); its side reference was found faulty later
1.3      459ddb7    ``reference-2``  ``SIGNOFF PASS`` on a build that reused another run's
                                     results, not signed off: no single ``make signoff``
                                     from a clean checkout; its side reference gave up
                                     release 1.2's reach
1.2      3b8b29b    ``release-15``   ``SIGNOFF PASS``, signed off; ``signoff run --release``
                                     on the same build: ``SIGNOFF PASS`` (31 checks); the side
                                     reference and the trunk spacing were found faulty later
1.1      88da18f    ``release-12``   ``SIGNOFF PASS``, signed off; ``signoff run --release``
                                     on the same build: ``SIGNOFF PASS`` (31 checks)
1.0      a6895c3    ``release-1``    ``SIGNOFF OPEN``, not signed off: slow setup -0.051 ns on
                                     one endpoint, four electrical items, and the routed-clock
                                     report (683 problems on the trunks)
=======  =========  ===============  ===========================================================

Release 1.5
-----------

Release 1.5 is signed off. Run ``release-17`` is ``make signoff`` of commit
e084b71 in a clean clone with an empty build folder, one run from synthesis to
the own checks, and gave ``SIGNOFF PASS`` at level ``acc`` with 31 checks
passing, the record among them, and every own check passing
(runs/release-17.rst). ``signoff run --release`` on that build, in the same
clone, gives ``SIGNOFF PASS`` with 31 checks. Setup slack is +0.069 ns and
hold slack +0.036 ns at their worst corners; idle power is 9.01% of load. The
layout is release 1.3's, repeated exactly.

Changes from 1.4:

* The side reference is release 1.3's again (Quesnel-ACC specification,
  Per-pass steps, step 5, and Detector thresholds). Release 1.4's peak-level
  reference turned the other side on in steady state at the beat of a strong
  wanted station and a stronger neighbour on tones (design review, DR36), and
  a peak-excess reference that followed did the same with other tone pairs
  (DR51). Release 1.3's rule holds the pair figure in every case found, so
  release 1.2's weak-side figures are listed as misses again (DR34): a lower
  neighbour of 1,700 beside an upper one of 20,000 is never reported, an
  upper neighbour of 10,000 under 32,767 is present in 46% to 100% of
  passes, and a lower neighbour of 3,000 appearing with an upper one of
  20,000 turns on after 33 to 48 samples. The 32-pass hold-off after a core
  reset is gone with 1.4's rule, so neighbours present from a reset turn on
  after 16 to 20 samples. This is an RTL change after the freeze, from failing
  cases (commit 22dc635), and rtl/ is that of release 1.3 (459ddb7).
* The detector check judges the beat pairs of 1.4's faults and their
  conjugates, twelve more tone pairs from the reviews of the withdrawn rules
  (eight judged), the appearing pair over 208 runs and the turn-on from the
  core reset, and prints the clipped pairs and the slowest reports over more
  seeds. It fails on the released model with 217 misses, all in release
  1.2's weak-side figures. The bench run ``strong_wanted`` adds four beat
  segments after core resets, and the case generator prints the weak-side
  segments of ``appear_vanish`` as listed misses.
* The interface gives the clock pins' layers and edges and leaves their
  positions to the integration notes, which give release 1.3's positions
  again.

The flow, the constraints and the limits are those of 1.3 and 1.4, so the
layout is release 1.3's, and the hand-off views and recorded figures come
from run ``reference-2``'s build (commit e084b71).

Release 1.4
-----------

Release 1.4 is signed off. Run ``release-16`` is ``make signoff`` of commit
ef3bfc2 in a clean clone with an empty build folder, one run from synthesis to
the own checks, and gave ``SIGNOFF PASS`` at level ``acc`` with 31 checks
passing, the record among them, and every own check passing
(runs/release-16.rst). ``signoff run --release`` on that build, in the same
clone, gives ``SIGNOFF PASS`` with 31 checks. Setup slack is +0.102 ns and
hold slack +0.035 ns at their worst corners; idle power is 9.24% of load.

Changes from 1.3:

* The detectors' side reference takes the wanted station's share from a peak
  level of the input where the input level hides it, and no side turns on in
  the first 32 passes after a core reset (Quesnel-ACC specification,
  Detector thresholds). The floor is a quarter of ``input_level`` again, as in
  1.2, so a lower neighbour of 1,700 beside an upper one of 20,000 over a
  weak wanted station is reported, neighbours turn on after 16 to 29 samples
  with a settled margin of +3.1 dB, and the pair figure of 1.3 holds in
  7,350 start-ups. Four margins of 1.3 are smaller, and two steady-state
  cases at sums of 40,000 and 41,000 stay open (design review, DR34 to
  DR42). This is an RTL change after the freeze, from failing cases, in
  commits e71d937, d4d6281, a93d148 and 718b074.
* The detector check judges the weak sides of 1.2 and, with ``--start-ups``,
  sweeps every judged pair from the core reset. The bench run
  ``appear_vanish`` adds three segments after core resets: a weak lower
  neighbour beside a strong upper one over wanted stations of 1,000 and 300,
  and both appearing together.
* The survivor of the channel filter's accumulate enable is mutant 108 in the
  present draw (109 before), and ``make formal`` proves it again.

The flow, the constraints and the limits are those of 1.3. The pins moved
along their edges with the new placement (Quesnel-ACC integration notes,
Ports by edge), and the hand-off views and recorded figures come from run
``peak-4`` of the same flow inputs (commit ef3bfc2).

Release 1.3
-----------

Release 1.3 is not signed off. Run ``reference-2`` laid out commit 459ddb7
and gave ``SIGNOFF PASS`` at level ``acc`` with 30 checks passing and every
own check passing, in ``make signoff SIGNOFF_ARGS=--record`` on its build
(runs/reference-2.rst). The run took its results up to global routing from
run ``reference-1`` (commit c906667), which read no file that changed since,
and its files were re-dated by hand before each ``make``, so it is not one
cold ``make signoff`` from an empty build folder, and none was run on 459ddb7.
Its side reference also gave up the reach that release 1.2 stated (design
review, DR34). Run ``reference-1`` failed
sign-off on 30 Metal3 minimum-area misses at trunk pads that 459ddb7 mends.
Setup slack is +0.069 ns and hold slack +0.036 ns at their worst corners.

Changes from 1.2:

* The detectors' side reference estimates the wanted station's share of
  ``input_level`` (Quesnel-ACC specification, Detector thresholds). The rule
  of 1.2 took two stations' magnitudes as adding, and beside an equally
  strong neighbour the wanted station's skirt turned the other side on in
  about 10% of passes. This is an RTL change after the freeze, from a
  failing test. The detector check sweeps tone-modulated pairs, the bench run
  ``strong_wanted`` adds such a pair, and ``freq_offset`` fades a neighbour
  under the floor's hold threshold.
* The trunk spacing stage and the routed-clock report hold every other net to
  the trunk rule's 0.42 um (run ``trunks-4``). Release 1.2's stage held them
  to the kit's spacing only, and on a rebuild of its inputs 12 shapes of 7
  nets stay inside 0.42 um, the closest 0.216 um.
* The grade set-up script fails unless the late cell derate is at least
  1.134 and 1.092 on clock cells, each floor with a bad case.
* The route's antenna repair searches 30 and 60 um for a diode site when
  none is free within 15 um, and the trunk stage turns a pad across its via,
  at the minimum area, where a mirrored one would reach another pin of its
  cell.
* The integration notes and the interface state the ring controller's
  obligations after every update and while ``clk`` is stopped, the status
  age after a ``ring_clk`` stop and the first accepted sample after a core
  reset correctly.

The metal-only ECO rehearsal of 1.2 (eco/rehearsal) runs at commit 3b8b29b
and was not repeated on the layout of 1.3.

Release 1.2
-----------

Release 1.2 is signed off. Run ``release-15`` is ``make signoff`` in a clean
clone of 3b8b29b with an empty build folder. It built the layout, the GDS and
the hand-off views, and gave ``SIGNOFF PASS`` at level ``acc`` with 30 checks
passing and every own check passing, the routed-clock report and the
hand-off constraints' read-back among them. ``signoff run --release`` on that
build, in the same clone, gives ``SIGNOFF PASS`` with 31 checks, the record
among them. Setup slack is +0.079 ns and hold slack +0.045 ns at their worst
corners (runs/release-15.rst).

The release was first named at e0fc19d, on run ``release-14`` (a clean
clone of cd42d24 with an empty build folder, which stopped at the hand-off
read-back; sign-off and the own checks then ran on its build from later
commits). Commit 3b8b29b has the same flow inputs and adds the read-back's
port-start fix and its faster reader. Both runs built the same layout (the
GDS differs only in its time stamps). The metal-only rehearsal was made on
both builds (runs ``metal-eco-2`` and ``metal-eco-3``), with ``[frozen]``
and the other 19 checks passing each time.

Changes from 1.1:

* Spare cells in the base layers (Quesnel-ACC specification, Spare cells):
  47 clusters of 14 cells, 40 on a grid and 7 beside the control logic, 658
  spare gates and flops and 188 tie cells, created after global placement
  and kept unchanged to the final layout (``make spare-cells``).
* A metal-only ECO stage (``make metal-eco``) with its own sign-off
  configuration and ``[frozen]`` table, rehearsed on the release build (run
  ``metal-eco-2``).
* Hand-off constraints per mode and corner as plain SDC with the port budgets
  resolved, read back with the sign-off tool hidden (Quesnel-ACC integration
  notes, Hand-off views).
* A check of the derates in the timing views: they carry none, so the chip
  must derate ``acc`` again (``make handoff-derates``).
* The ten worst setup and hold paths of each mode and corner in the delivery
  reports (``make worst-paths``).
* The trunk spacing stage also reads the router's patch rectangles and the
  width and run-length spacing (runs spares-2 and spares-3).
* The route ECO's antenna repair skips diode names in use.

The RTL, the constraints and the limits are those of 1.1.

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
