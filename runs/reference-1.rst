Layout of the side-reference repair: run reference-1
===================================================

Run ``reference-1`` lays out the RTL of the side-reference repair (commit
3b7224c) with the trunk spacing stage held to the trunk rule and the grade's
own floors, and signs it off. It ran in one build folder on 8 threads, and
it stopped twice in the route before it went through.

=====================================  ========  ==============================================
step                                   end       note
=====================================  ========  ==============================================
synthesis to route, first try          07:50     route's antenna repair: no free diode site
                                                 within 15 um
synthesis to route, second try         08:58     route check: a Metal3 short between two trunk
                                                 nets
trunk stage, again                     09:18     192 pads turned into their cells, 0 outside
route and its design-rule check        09:33     0 markers between nets, 57 within one net
route ECO in its own session           09:43     ``ECO after: slow setup wns 0.069``
trunk spacing, fill, GDS               10:03     22 shapes of 12 nets in round 0, none in round 1
hand-off views and their read-back     10:10     four mode and corner pairs PASS
sign-off and own checks                11:02     ``SIGNOFF FAIL``: routing and drc, 30 items
=====================================  ========  ==============================================

Stops in the route
------------------

The first try stopped in the route's antenna repair:

.. code-block:: text

   Route: antenna net13114 at g_lane[0].u_lane.newest[52]$_DFFE_PN0P_/D, Metal4 ratio 331.16 against 200.00
   Error: no free site within 15 um of g_lane\[0\].u_lane.newest\[52\]$_DFFE_PN0P_/D for a diode

The flop is a capture flop beside lane 0's history SRAM, where the macro and
the packed capture flops leave no site within 15 um. The nearest free one is
25 um away. ``CLOCK_TRUNK_DIODE_REACH`` is now a list (15, 30 and 60 um),
tried in order, and the diode went 25.00 um from the pin (commit 9800c64).

The second try stopped in the route's design-rule check:

.. code-block:: text

   Route:   Short on Metal3 at (741.99, 761.78) um: delaynet_84_clk, delaynet_85_clk
   Error: Route: Short on Metal3 at (741.99, 761.78) um has no signal net to route again

Both nets are trunks, on the two pins of the padding buffer
``delaybuf_85_clk`` (``sg13g2_buf_2``). The trunk stage mirrors a pad that
sticks out of its cell about its via, and in a cell this narrow the mirrored
pad reached the other pin's stack. The trunk-only route session could not
see it, because the mirror is applied when the routes are copied back. A pad
is now mirrored only when it stays the layer's spacing clear of the cell's
other pins, and otherwise turned across its via (commit c906667). The build
restarted from the trunk stage, since synthesis to global route read neither
changed file.

Trunk spacing
-------------

The trunk spacing stage holds every other net to the trunk rule's 0.42 um
(run ``trunks-4``):

.. code-block:: text

   trunk_space: round 0, 22 shapes of 12 nets closer than the rule (34 pairs with trunk boxes)
   trunk_space:   closest on Metal4 0.216 um, g_lane[0].u_lane.mu_exp[1] beside clknet_leaf_28_g_lane[1].lane_clk_regs
   trunk_space: wires of 12 nets dropped, 86 trunk shapes blocked
   trunk_space: router ended with 0 violations
   trunk_space: round 1, 0 shapes of 0 nets closer than the rule (0 pairs with trunk boxes)

Timing after the route ECO
--------------------------

.. code-block:: text

   ECO before: fast setup wns 3.135 tns 0.000, hold wns -0.021 tns -0.021
   ECO after: slow setup wns 0.069 tns 0.000, hold wns 0.173 tns 0.000
   ECO after: fast setup wns 3.135 tns 0.000, hold wns 0.036 tns 0.000
   ECO after: 0 setup and 0 hold endpoints violating

The fast-corner hold ends at +0.036 ns, under the ECO's own margin of
0.05 ns, as in release 1.2 (+0.045 ns).

Re-dated build
--------------

Twice, at 09:45 and at 10:10, a later ``make`` on the kept build started
synthesis again, and the run was stopped within a minute. The flow's
``flow-inputs`` step re-dates the kept results in the order of their dates,
and files that an earlier re-dating left with equal dates come out in the
order of their names, so ``clock_period.txt`` can end up newer than
``1_1_yosys_canonicalize.rtlil``. The results that were written again
(synthesis to ``3_2_place_iop``) are equal byte for byte to those of a cold
build of the same commit in another folder, and the build's files were then
given distinct dates in the order of the flow's stages. A single ``make
signoff`` from an empty build folder re-dates nothing, so it is not
affected. The step is a flow input, so its repair waits for the next layout.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the build gave:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 416 s
         fail rules/Min_Area/Metal3: 30 in .../routing/violations.txt: clk_ungated at 907.680 663.600 um, ...
   FAIL  drc          3 of 4 items passed, 1472 s
         fail rule/M3.d: 30 of 'Min. Metal3 area (um2) = 0.144' at (986.88, 1128.12) in acc, ...
   SIGNOFF FAIL acc (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, levels, faults, record

Every own check passed: scan_flush, four_state, idle_power (9.01%),
gated_share (96.6%), utilization (54.58%), clock_trunks (466 trunk nets,
closest other net 0.420 um), clock_branches, spare_cells, grade,
handoff_sdc and handoff_derates.

The 30 misses are the pads that the trunk stage turned across their vias
(commit c906667) on the trunk nets. The router's pad extends the via's own
pad to the minimum area, so the two together meet it. Turned and centred on
its via, the pad overlaps the via's pad far more, and the union falls short.
The route's design-rule check counted them among the 57 markers within one
net and left them to sign-off, as it does by design. Commit 459ddb7 gives a
turned pad the minimum area over its width by itself.

=============================  ==================  ==================
figure                         release-15 (1.2)    reference-1
=============================  ==================  ==================
logic cells at synthesis       49,354              50,169
placed cells                   60,111              60,886
setup slack, slow              +0.079 ns           +0.069 ns
hold slack, fast               +0.045 ns           +0.036 ns
idle power                     9.00%               9.01%
gated share                    96.5%               96.6%
utilization                    54.36%              54.58%
closest net to a trunk         not measured        0.420 um
DRC                            0                   30 (M3.d)
=============================  ==================  ==================

