Trunk spacing held to the trunk rule: run trunks-4
=================================================

Run ``trunks-4`` is ``make route`` of commit dfb9202 (release 1.2's flow
inputs) from an empty build folder, on 8 threads, followed by the trunk
spacing stage and the routed-clock report, old and new, on that routed
database. It served to build and measure the new stage and report before the
layout of the side-reference repair reached its route.

Cause
-----

The grade asks for clock trunks at twice the minimum width and spacing, that
is 0.40 um wide and 0.42 um from any other net on Metal4 and Metal5. Beside a
fixed trunk the router keeps only the kit's spacing (0.21 to 0.24 um at that
width). The trunk spacing stage measured other nets against the same kit
table, and the routed-clock report read only the spacing that the trunk rule
declares, so neither saw a signal wire 0.24 um beside a trunk. The old stage's
first round on this build found the five pairs of run release-14, and after it
the new measure still finds wires well inside the rule:

.. code-block:: text

   Error: trunk_space: 12 shapes of 7 nets closer than the rule after 0 rounds
   clock_trunk_report: FAIL: clknet_5_27__leaf_g_lane[0].lane_clk_regs has 2 shapes of other nets
   closer than 0.42 um on Metal4, the closest of net15805 at 0.216 um

Release 1.2's layout comes from the same flow inputs, so it keeps such wires
too. Its GDS itself was not measured.

Fix
---

The stage takes the spacing of the ``clock_trunk`` rule on each layer
(0.42 um) and fails if it is below twice the layer's minimum. It measures
every net's wires, vias, patch rectangles and supply shapes on Metal4 and
Metal5 against all trunk nets. On a miss, the trunk shapes within
``TRUNK_SPACE_REACH`` of it become obstructions widened by 0.21 um, so that
the router's own spacing to them gives 0.42 um, and the nets inside are
routed again. The routed-clock report measures the same shapes beside every
trunk net, fails on one inside 0.42 um, and gives the closest other net of
each trunk on each layer.

.. code-block:: text

   trunk_space: round 0, 17 shapes of 10 nets closer than the rule (34 pairs with trunk boxes)
   trunk_space:   closest on Metal4 0.180 um, net11071 beside clknet_leaf_34_g_lane[0].lane_clk_regs
   trunk_space:   closest on Metal5 0.200 um, g_lane[1].u_lane.u_product_multiply.qi_low[10] beside _096235_
   trunk_space: wires of 10 nets dropped, 77 trunk shapes blocked
   trunk_space: router ended with 0 violations
   trunk_space: round 1, 0 shapes of 0 nets closer than the rule (0 pairs with trunk boxes)

==============================================  =====================================  ==========================
database                                        routed-clock report                    stage's measure
==============================================  =====================================  ==========================
route, before any stage                         FAIL, 9 shapes beside 5 trunk nets,    17 shapes of 10 nets
                                                closest 0.216 um Metal4, 0.200 Metal5
old stage on the same route (as release 1.2)    FAIL, 7 shapes beside 4 trunk nets,    12 shapes of 7 nets
                                                closest 0.216 um Metal4, 0.304 Metal5
new stage, then fill and GDS                    PASS, closest 0.420 um Metal4,         none
                                                0.440 um Metal5
==============================================  =====================================  ==========================

The new stage took 6 min 26 s. The router's checker over the whole block
afterwards gives 43 markers, none between nets. ``signoff run --only
routing,antenna`` passes on the final database. The bad cases fail as they
must: ``make clock-report-neighbour-bad`` (a signal wire planted 0.30 um
beside a trunk, which the kit's spacing allows) with ``the closest of net12842
at 0.300 um``, and ``make trunk-space-bad`` (the same wire, no round of
rerouting) with ``1 shapes of 1 nets closer than the rule after 0 rounds``.

Not checked on this build: timing of the ten rerouted nets, LVS and the kit's
DRC. The layout that carries the new stage through sign-off is run
``reference-1``.
