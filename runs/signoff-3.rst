Uninterrupted sign-off from a clean checkout
============================================

Run ``signoff-3``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 764533d, with an empty build folder, on 8 threads. It ran from synthesis
to the own checks without a stop, in 1 hour 41 minutes (21:28 to 23:09):

==========================  ==========
stage                       time (s)
==========================  ==========
synthesis                   10
floorplan                   10
placement                   229
clock tree                  283
global route with repair    2211
detailed route with ECO     1061
fill, reports and GDS       110
``signoff run``             about 1650 (DRC 1524)
own checks                  about 600
==========================  ==========

The route step's ECO found hold met on the global-route estimates and changed
nothing:

.. code-block:: text

   ECO before: slow setup wns -0.793 tns -85.707, hold wns 0.081 tns 0.000
   ECO before: fast setup wns 2.832 tns 0.000, hold wns 0.019 tns 0.000
   ECO: no hold violation, nothing to change

The verdict and the own checks:

.. code-block:: text

   SIGNOFF OPEN acc (not signed off): 26 passed; open: slack, clocks, electrical
   PASS  scan_flush
   PASS  four_state
   OPEN  idle_power  (listed in signoff/pending)
   PASS  gated_share
   OPEN  utilization  (listed in signoff/pending)
   OPEN  clock_trunks  (listed in signoff/pending)
   PASS  grade

``make signoff`` exited 0. Every figure equals that of run ``signoff-1``
(setup -0.644 ns, hold -0.045 ns at the fast corner, 834,414 um2 of cells,
58.61% utilization, idle power 20.41%, DRC 0, LVS clean), and runs/signoff.csv,
rewritten by ``--record``, came out unchanged. The flow therefore repeats
exactly at 8 threads, and the resumed route step of ``signoff-1`` gave the same
database as a run without a stop.

``make handoff`` then wrote the hand-off views from this build in 2 minutes
(each Liberty view in a session of its own). The slow and fast views differ as
they should: ``out_valid`` is 3.16 to 4.47 ns after ``clk`` in the slow view and
1.42 to 1.95 ns in the fast one.

The stricter copy of the kit's antenna deck, in which a diode joined only on a
higher metal does not count, ran on this run's GDS in 10 minutes (KLayout, in
the build folder) and wrote a report with no item. It was not run on a bad
input, so its silence is weak evidence.

Not run: IR drop with the chip's bumps.
