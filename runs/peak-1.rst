Threshold clock-gate enables: runs peak-1 and peak-2
====================================================

Run ``peak-1`` is ``make signoff SIGNOFF_ARGS=--record`` of commit e71d937,
the first layout of the peak-level side reference, in a clean clone with an
empty build folder on 8 threads. It was stopped during global routing.

Cause
-----

After the tree, the worst endpoints were the GATE pins of two clock gates in
the front end, and global-route repair started far below them:

.. code-block:: text

       final |   1 |  25 |  141 | 0 |  46 | +0.0% | -0.379 | -4.3 | -0.7 |   4 | _198444_/GATE
          0* |   0 |   0 |    0 | 0 |   0 | +0.0% | -0.908 | -243.8 | -166.5 | 418 | _198462_/GATE
       2990* |  19 | 966 | 1085 | 0 | 860 | +0.9% | -0.591 | -52.4 | -29.3 | 418 | _19...

The netlist names the two gates' outputs as the clocks of
``u_front_end.u_upper.threshold`` and ``u_front_end.u_lower.threshold``.
Synthesis turned the steps that keep the threshold or load a bound
(``threshold <= below ? threshold : bound``) into the enable of the
threshold register's clock gate. In e71d937 each bound was formed in the same
cycle from the opposite level, through the weighted share, the difference,
the cap and a compare, so four sums ran into a GATE pin, which must settle
before the gate's clock edge at the root of the branch.

Fix
---

Commit d4d6281 loads each bound into a 20-bit register one step before its
compare, so the enable is one compare of two registers. The values and the
pass cycles are unchanged, and the bench passed against the same expected
files.

Run ``peak-2`` (d4d6281, same setting) reached global routing. After the
tree no gate was among the worst endpoints:

.. code-block:: text

       final |   1 |  56 |  150 | 0 |  83 | +0.0% | -0.067 | -0.3 | -0.2 |   4 | g_lane\[0\].u_lane.u_update_multiply.ii_high\[22\]$_DFF_PN0_/D

=============================  ===============  ===============
figure after the tree          peak-1           peak-2
=============================  ===============  ===============
setup slack, slow              -0.379 ns        -0.067 ns
worst endpoint                 threshold gate   lane multiply
=============================  ===============  ===============

``peak-2`` was stopped in global routing, because a review of the rule found
false sides from the core reset (design review, DR35) and the RTL changed
again (a93d148). Neither run reached routing, so no sign-off check ran.
