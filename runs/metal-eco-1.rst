Metal-only ECO rehearsal: run metal-eco-1
=========================================

The rehearsal change captures the overrun status bit (frame bit 32)
inverted (eco/rehearsal). ``make metal-eco`` ran on the build of run
``spares-2``, whose final database it copied into the flow variant
``metal_rehearsal``, so the release build stayed as it was. It is not
released.

.. code-block:: text

   metal ECO: spare_ring_0/A from spare_ring_tie_0_net to u_ring.u_crossing.status_register[0]
   metal ECO: spare_ring_0/Y from no net to eco_overrun_inverted
   metal ECO: u_ring.ring_status[0]$_DFFE_PN0P_/D from u_ring.u_crossing.status_register[0] to eco_overrun_inverted
   metal ECO: 3 nets to route again
   metal ECO: design-rule check round 0, 0 markers between nets or with a cell, 43 within one net
   Clock trunks: metal ECO, 711 trunks as the trunk stage routed them
   metal ECO: 153814 cells unchanged, 3 connections made

No antenna violation came up, so no diode was needed. The fill, final report
and GDS steps of the flow then ran on the variant. ``make metal-eco-rtl``
applied eco/rehearsal/rtl.patch to a copy of rtl/ and synthesized it in about
a minute. ``make metal-eco-bad`` (a spare connected to ``clk``) stopped as it
must before anything was routed::

   Error: metal ECO: spare_ring_0/A would join clk, a supply or trunk net

An earlier try of the stage on run ``spares-1``'s layout routed in the same
way, but sign-off's ``frozen`` check could not read that build's netlist, in
which each spare tie net had the name of its tie cell (Yosys: ``Cannot add
cell ... because a signal with the same name was already created``).

Sign-off
--------

``make metal-eco-signoff`` runs ``signoff run signoff/acc_rehearsal.toml``
with its ``[frozen]`` table against ``6_final.odb`` of spares-2 (base layers,
pins and outline kept) and the equivalence check against the patched RTL's
netlist, with the checks lock, equiv, rtl, frozen, routing, antenna, drc,
lvs, corners, parasitics, slack, clocks, electrical and constrained.

Results when this record was written (DRC still running):

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal4: 1 ...: _013112_ and clknet_2_1__leaf__096254_ at 637.150 923.765 um

Lock, antenna, parasitics, electrical, corners, constrained and clocks passed
too. The worst slacks equal those of spares-2 to the femtosecond (func setup
+0.079274 ns slow, hold +0.044979 ns fast), since the three rerouted nets
are on the 50 ns ring clock. The one routing miss is spares-2's own, at the
same place; the ECO added none. The DRC verdict is not given here.
