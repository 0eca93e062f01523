Layout of the peak-level reference: run peak-4
==============================================

Run ``peak-4`` is ``make handoff`` of commit 718b074 in a clean clone with an
empty build folder on 8 threads (14:46 to 15:50), followed on its build by
``signoff run signoff/acc.toml --record`` with ``--only`` the checks that
record figures, and by the own checks. It served to write the hand-off views
and the recorded figures that the sign-off run of the same flow inputs is
compared with (commit ef3bfc2).

Global-route repair ended above release 1.3's layout, and the route and its
ECO closed with margin:

.. code-block:: text

          0* | 0 |   0 |   0 | 0 |   0 | +0.0% | -1.143 | -94.2 | -94.9 | 335 | g_lane\[0\].u_lane.u_product_mult...
       final | 4 | 485 | 666 | 0 | 443 | +0.5% | -0.229 |  -2.4 |  -0.6 |   7 | g_lane\[0\].u_lane.u_product_mult...
   Clock trunks: 705 of 705 trunk nets routed on Metal4 Metal5, 0 violations
   Route: design-rule check round 0, 0 markers between nets or with a cell, 59 within one net
   ECO after: slow setup wns 0.102 tns 0.000, hold wns 0.175 tns 0.000
   ECO after: fast setup wns 3.232 tns 0.000, hold wns 0.035 tns 0.000
   trunk_space: round 0, 9 shapes of 6 nets closer than the rule (15 pairs with trunk boxes)
   trunk_space: round 1, 0 shapes of 0 nets closer than the rule (0 pairs with trunk boxes)

The recording run passed all 14 checks it ran (bench, size, placement,
parasitics, corners, slack, exceptions, constrained, sdc, routing, power,
rebuilt against the new views, lock and design). The own checks passed:
scan flush, four-state, idle power 9.24%, gated share 96.6% (4,337 of 4,489
flops), utilization 55.13%, routed-clock report (461 trunk nets, closest
other net 0.420 um), clock branches, spare cells, grade and the derates of
the views. The hand-off views differ from release 1.3's, since the pins moved
along their edges with the new placement.

===============================  ===============  ===============
figure                           peak-3           peak-4
===============================  ===============  ===============
global-route repair, end         -0.477 ns        -0.229 ns
total negative slack, end        -90.7 ns         -2.4 ns
setup slack, slow, after ECO     not reached      +0.102 ns
hold slack, fast, after ECO      not reached      +0.035 ns
===============================  ===============  ===============

Sign-off's other checks (gatesim, equivalence, DRC, LVS and the rest) did not
run on this build; they run in run ``release-16``.
