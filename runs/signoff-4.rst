Sign-off of the second pass from a clean checkout
=================================================

Run ``signoff-4``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 8933922 (the changes of run ``pass-2``: larger outline, hub feed for the
ungated sinks, tree fanout split, scan port buffers, 0.1 ns hold margin), with
an empty build folder, on 8 threads. It ran without a stop in 1 hour
32 minutes (23:13 to 00:45).

==========================  ==========
stage                       time (s)
==========================  ==========
synthesis                   7
floorplan                   13
placement                   250
clock tree                  246
global route with repair    982
detailed route with ECO     1410
fill, reports and GDS       139
``signoff run``             about 1500 (DRC 1379)
own checks                  about 700
==========================  ==========

Global-route repair ended at -0.814 ns, with hold at 0.044 ns against the
0.1 ns margin. The ECO found hold met on the global-route estimates:

.. code-block:: text

   ECO before: slow setup wns -0.992 tns -79.278, hold wns 0.226 tns 0.000
   ECO before: fast setup wns 2.845 tns 0.000, hold wns 0.045 tns 0.000
   ECO: no hold violation, nothing to change

The verdict and the own checks:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
   OPEN  slack        39 of 42 items passed
   PASS  drc          3 of 3 items passed, 1379 s
   SIGNOFF OPEN acc (not signed off): 27 passed; open: slack, electrical
   PASS  scan_flush
   PASS  four_state
   OPEN  idle_power  (listed in signoff/pending)
   PASS  gated_share
   PASS  utilization
   OPEN  clock_trunks  (listed in signoff/pending)
   PASS  grade

``make signoff`` exited 0, and ``--record`` rewrote runs/signoff.csv with the
new outline and slack.

================================  ==============================  ==============================
figure                            signoff-3 (764533d)             signoff-4 (8933922)
================================  ==============================  ==============================
setup, func, slow / typ / fast    -0.644 / +2.043 / +2.892 ns     -0.696 / +1.968 / +2.785 ns
setup endpoints missing           91                              80
hold, func, slow / typ / fast     +0.024 / +0.059 / -0.045 ns     +0.029 / +0.091 / -0.027 ns
setup, scan_shift, slow           +18.02 ns                       +17.94 ns
port skew                         0.553 ns (limit 0.5)            met
slew, capacitance, fanout, ports  32 slew, 1 cap, 4 fanout, 8     12 slew, 1 cap
                                  ports without a buffer
placed cells, cell area           59,811, 834,414 um2             60,234, 841,575 um2
utilization                       58.61%                          53.35%
die                               1797.39 x 1198.26 um            1888.11 x 1258.74 um
wire length, vias                 2.24 m, 371,010                 2.22 m, 371,273
workload power, clock, SRAMs      50.92, 15.26, 9.06 mW           51.07, 15.28, 9.06 mW
idle power                        20.41% (8.68 of 42.51 mW)       19.46% (8.30 of 42.66 mW)
IR drop                           0.07%                           0.06%
routed-clock report               356 problems, 534 trunks        398 problems, 533 trunks
DRC, LVS, router                  0, clean, 0                     0, clean, 0
================================  ==============================  ==============================

Every figure equals that of the development run ``pass-2`` on 7 threads but
the cell area (841,608 um2 there, whose ECO hook changed four nets).

The worst setup path shows the derated clock pessimism that the tree costs. Its
launch flop (``u_front_end.shift[0]``, ungated in the front end) is reached
through 12 delay buffers below the front-end root buffer, 3.08 ns late-derated,
while its capture flop is reached through another branch with 7 delay buffers
and a fine-grained gate, 2.56 ns early-derated. After 0.17 ns of reconvergence
credit, about 0.35 ns of the 0.70 ns miss is clock. Moving the shared delay
buffers of each hub branch up to its root was tried on the tree of this pass and
found nothing to move: in every branch the deepest path, which sets the target,
has no delay buffer, so the padding cannot be shared this way.

Not run on this build: ``make handoff`` (run on the build of ``signoff-3``), the
stricter antenna deck and IR drop with the chip's bumps.

Trial ``eco-1``
---------------

An ECO that acts whenever hold on the global-route estimates is under the
0.1 ns margin, and puts a ``sg13g2_dlygate4sd1_1`` ahead of each endpoint that
``repair_timing`` leaves under it, ran on the routed database of this pass (the
route step again on the development build, 8 threads):

.. code-block:: text

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: 1 endpoints padded with sg13g2_dlygate4sd1_1
   ECO: 6 nets to route again

``signoff run --only slack`` on the result gave the same five hold misses
(-0.027 ns). On the global-route estimates those endpoints have more than
0.1 ns of hold slack, so a margin on the estimates does not reach them. Their
launch flop (``g_lane[0].u_lane.step_q``) sits below the NLMS root gate and a
fine-grained gate, and the capture flop below lane 0's root gate, five delay
buffers and a fine-grained gate: 0.40 ns of clock skew at the fast corner. The
trial was not kept. A fix needs timing on extracted parasitics in the ECO, or
less skew between the NLMS and lane branches.

Run ``signoff-5``
-----------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit eeced05, whose
flow differs from 8933922 only in the content check of flow/flow.mk, with an
empty build folder, on 8 threads: 1 hour 20 minutes without a stop (01:26 to
02:46). The flow printed ``flow: inputs changed, the build starts afresh`` and
ran every stage. The verdict was ``SIGNOFF OPEN`` (27 passed; slack and
electrical open), the own checks ended as in ``signoff-4``, and every figure
(setup -0.696 ns, hold -0.027 ns, 841,575 um2, 53.35%, idle power 19.46%,
398 trunk problems, DRC 0) equals that of ``signoff-4``. runs/signoff.csv came
out unchanged.
