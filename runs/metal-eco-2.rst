Metal-only ECO rehearsal on the release build: run metal-eco-2
==============================================================

``make metal-eco`` ran in the clone of cd42d24 on the build of run
``release-14``, the layout of release 1.2, and copied its final database into
the flow variant ``metal_rehearsal``; the release layout stayed as it was. The
change is the rehearsal of the specification (Metal-only ECO): the overrun
status bit is captured inverted through the spare inverter of the ``ring``
cluster (eco/rehearsal). It is not released.

.. code-block:: text

   Clock trunks: metal ECO start, 711 trunks as the trunk stage routed them
   metal ECO: spare_ring_0/A from spare_ring_tie_0_net to u_ring.u_crossing.status_register[0]
   metal ECO: spare_ring_0/Y from no net to eco_overrun_inverted
   metal ECO: u_ring.ring_status[0]$_DFFE_PN0P_/D from u_ring.u_crossing.status_register[0] to eco_overrun_inverted
   metal ECO: 3 nets to route again
   metal ECO: design-rule check round 0, 0 markers between nets or with a cell, 43 within one net
   Clock trunks: metal ECO, 711 trunks as the trunk stage routed them
   metal ECO: 153814 cells unchanged, 3 connections made

``make metal-eco-rtl`` patched a copy of rtl/ with eco/rehearsal/rtl.patch and
synthesized it. ``make metal-eco-signoff`` then ran
``signoff run signoff/acc_rehearsal.toml`` with the checks lock, design,
equiv, rtl, structure, crossings, frozen, placement, routing, antenna, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. The ``[frozen]`` table holds the variant to release-14's
``6_final.odb``: base layers, pins and outline kept.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  rtl          7 of 7 items passed, 377 s
   PASS  slack        42 of 42 items passed, 85 s
   PASS  routing      6 of 6 items passed, 276 s
   PASS  lvs          11 of 11 items passed, 482 s
   PASS  drc          3 of 3 items passed, 1551 s
   figures: ... setup_slack_ns=0.079275 hold_slack_ns=0.044971 timed_endpoints=26633 ...
   SIGNOFF PARTIAL acc_rehearsal (not signed off): 20 passed; not run: bench, coverage, mutants, gatesim, size,
   macros, grid, power, ir, rebuilt, levels, goals, faults, record

All 20 checks that ran passed. The worst slacks are those of release-14 (func
setup +0.079 ns at the slow corner, hold +0.045 ns at the fast corner), since
the three rerouted nets are on the 50 ns ring clock. The equivalence check
proved the rehearsed netlist against the patched RTL's, with the scan inputs
held at 0, as for the release. ``make clock-report`` on the variant's final
database passed (470 trunk nets on Metal4 and Metal5 at double width and
spacing, none below Metal4 outside pin stacks). The bench, power, IR drop and
the project's other own checks were not run on the variant.

The first rehearsal, run ``metal-eco-1`` on a copy of run spares-2, routed
the same three nets. Its routing check failed only on spares-2's own Metal4
spacing miss (runs/spares-2.rst), and its DRC did not finish.

Repeat on release-15's build
----------------------------

The release commit became 3b8b29b, built by run ``release-15`` with the
same layout. The rehearsal was therefore repeated in the clone of 3b8b29b on
that build (run ``metal-eco-3``), from 00:27 to 01:02, with the same result:
the same three connections and three nets routed again, 153,814 cells and
711 trunks unchanged, 0 markers between nets, and
``signoff run signoff/acc_rehearsal.toml`` with the same 20 checks passing.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  rtl          7 of 7 items passed, 385 s
   PASS  slack        42 of 42 items passed, 86 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  lvs          11 of 11 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1460 s
   figures: ... setup_slack_ns=0.079275 hold_slack_ns=0.044971 timed_endpoints=26633 ...
   SIGNOFF PARTIAL acc_rehearsal (not signed off): 20 passed; not run: bench, coverage, mutants, gatesim, size,
   macros, grid, power, ir, rebuilt, levels, goals, faults, record

The routed-clock report on the variant passed again (470 trunk nets). As
before, the bench, power, IR drop and the other own checks were not run on
the variant.
