Clock trunk route stage
=======================

Run ``trunks-3``: trials of the new trunk stage (flow/trunk_route.tcl, make
target ``trunks``) and of the route step that takes its trunks, in a
development clone of the flow of commit 60b0313. The placement, tree and
global route were rebuilt from the synthesis and floorplan of run
``release-3`` with ``clk`` on Metal5 and ``ring_clk`` on Metal4 (8 threads;
7 for the fifth trial, and 6 for the ECO variants). The routed-clock report
read the stage's database. The flow that came out of these trials is the one
of commit ce931e2, which run ``release-7`` builds from a clean checkout.

What stopped trunks-2
---------------------

Both stops of run ``trunks-2`` were read again before the flow was changed.

*Diodes on trunk nets.* The first trial did not check the trunk antennas in
the trunk session, so the tool's antenna repair after the main route found
them: 10 violations, 10 diodes, six of them on fixed trunk nets (``clk``,
``front_end_clk``, ``g_lane[1].lane_clk`` and three others), and the router
cannot join a new pin to a fixed route. Its log does not give their ratios.
The check of the second trial, with only the trunks routed, gives the cause.
Each is a long single-layer run into the input of one repeater or delay
buffer, whose small gate area sets the ratio:

====================  ======================  =======  ===================
net                   sink                    layer    cumulative ratio
====================  ======================  =======  ===================
``delaynet_15_clk``   ``delaybuf_18_clk/A``   Metal4   215.67 (limit 200)
``clk``               ``clkbuf_0_clk/A``      Metal5   314.80
``front_end_clk``     ``delaybuf_15_clk/A``   Metal4   289.74
``g_lane[1].lane_clk`` ``delaybuf_68_clk/A``  Metal4   341.74
====================  ======================  =======  ===================

*DRT-1231 in the second trial.* The diode legalization moved no cell
(``Total cells: 0`` in its movement summary), so it was not the cause. The
trunk session's input database held wires on 50,155 other nets, made by
``repair_antennas`` from their global routes, for example ``_091235_``::

    {path Metal2} {198000 910800} {198000 913827} {tvia Via2_XX} ...

Its centre lines sit on gcell centres (198.0 um is 27.5 gcells of 7.2 um), so
they are global routes turned into wire. The repair writes such wires to run
its check when some nets are routed, and leaves them. The trunk session then
saw 50,155 routed nets whose wires do not reach their pins, which is the
``Pin ... does not have access point`` of 56 pins.

Trunk stage
-----------

The stage reads ``5_1_grt.odb``, routes the trunks alone as ``trunks-2`` did,
checks the antenna rule with only the trunks routed, and gives each sink over
it an ``sg13g2_antennanp`` on the nearest free site, with no other cell moved
and the diode's gcell added to the trunk's guides. It runs no
``repair_antennas``, and the trunk session now stops if a net other than a
trunk has a wire. ::

    Clock trunks: 713 of 713 trunk nets routed on Metal4 Metal5, 0 violations
    Clock trunks: round 0, 3 antenna violations on the trunks
    Clock trunks: clk at clkbuf_0_clk/A, Metal5 ratio 314.67 against 200.00
    Clock trunks: front_end_clk at delaybuf_13_clk/A, Metal4 ratio 289.74 against 200.00
    Clock trunks: nlms_clk at delaybuf_30_clk/A, Metal4 ratio 302.34 against 200.00
    Clock trunks: trunk_diode_1 placed at (986.40, 631.26) um, 2.08 um from clkbuf_0_clk/A
    Clock trunks: round 1, 0 antenna violations on the trunks
    Clock trunks: 713 trunks routed on Metal4 Metal5 as fixed wire, 3 diodes

The two trunk routes took 85 and 70 s, and the stage about 6 minutes. The
routed-clock report on ``5_1_trunks.odb`` reads ``PASS (466 trunk nets on
Metal4, Metal5 at double width and spacing)``. 196 and 199 Metal2 or Metal3
pad patches were mirrored into their cells in the two rounds.

Route step
----------

================================================  ==============================================
trial of the route step                           result
================================================  ==============================================
1. trunks as fixed wire, the tool's antenna       main route 986 s, 0 violations; the repair's
   repair after the main route                    reroute left five trunks without wire
                                                  (``clknet_0__096248_`` and four others); the
                                                  new check stopped the step
2. the same, with a check between main route      main route 921 s, all 713 trunks as the stage
   and antenna repair                             routed them; after the repair 5 trunks with
                                                  ``0 wire steps``
3. trunks held as special nets through every      global routing crashed on a special net with
   route                                          guides (``GlobalRouter::mergeSegments``);
                                                  with the guides set aside, the main route ran
                                                  (471 s) and then crashed writing its access
                                                  points (``dbITerm::setAccessPoint``)
4. trunks as fixed wire, own antenna repair       main route 791 s, trunks unchanged; 8
   (diodes on free sites, only the repaired nets  violations, 8 diodes, one round, trunks
   rerouted)                                      unchanged; the ECO then stopped in hold repair
                                                  (RSZ-3009, see below)
5. as 4, with only the tree cells on a trunk      main route and antenna repair as in trial 4;
   marked do-not-touch in the ECO (7 threads;     the ECO's route changed three trunks, which
   run ``release-4`` gave the same figures on 8)  were copied back and routed again, and all 713
                                                  then matched; slow setup -0.021 ns, fast hold
                                                  +0.017 ns, 2 slew violations
================================================  ==============================================

The tool's antenna repair legalizes its diodes and reroutes globally around
them, and the five trunks lost their wires there, while the main route kept
every fixed trunk. The flow's own repair now places the main route's and the
ECO's diodes as the trunk stage does, and a trunk that a later route changes
anyway is copied back from the stage's database and routed once more. The
step stops if a trunk gains a pin or still differs.

In trial 4 the ECO marked every cell on a trunk do-not-touch, flops included,
and hold repair then stopped::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_front_end.u_lower.filter_negative$_DFFE_PN0P_/Q'.

Only buffers, inverters and clock gates on a trunk are now do-not-touch. A
flop on a trunk is left free for hold buffers on its data pin, and the ECO
stops if one is resized or moved.

Before the ECO of trial 4, slow setup was -0.711 ns (release-3: -0.051 ns) on
``u_front_end.u_lower.u_cordic.x[17]``, fast hold +0.006 ns, with 8 slew and 1
capacitance violations. The ECO's setup repair reached +0.117 ns with one
resize and one pin swap before the trial stopped.

Route ECO
---------

Trial 5 ended short in two ways. The two slew violations were at the output
of a hold delay cell (``hold16525``) with no stronger cell in its family, and
the setup miss was on one front-end path::

    ECO after: slow setup wns -0.021 tns -0.021, hold wns 0.137 tns 0.000
    ECO after: fast setup wns 3.053 tns 0.000, hold wns 0.017 tns 0.000
    ECO after: 2 slew and 0 capacitance violations

The path runs from ``sample_q[1]``, on the ungated ``clk`` branch behind a
fine-grained gate (clock arrival 2.438 ns at the slow corner), through a hold
buffer (``hold17935``, ``sg13g2_buf_1``, 0.41 ns) and a 20-cell carry chain to
``u_front_end.u_lower.u_cordic.x[17]`` on the front-end branch (arrival
2.027 ns). The ECO was tried again on the pre-ECO database of trial 5, by a
driver script that runs the route hook's ECO part in a session of its own:

=================================================  ==================  ===========  ==========
ECO variant                                        slow setup (ns)     fast hold    slew, cap
=================================================  ==================  ===========  ==========
one pass, margin 0.05, sizing and pin swaps        -0.021              +0.017       2, 0
  (trial 5)
one pass, margin 0.2, weak drivers buffered        -0.054              +0.019       0, 0
two passes, margin 0.05, sizing and pin swaps      -0.053, then -0.061 +0.019       0, 0
two passes, margin 0.05, sizing only               -0.061, then +0.032 +0.019       0, 0
=================================================  ==================  ===========  ==========

The repair read the endpoint at +0.116 to +0.117 ns in every variant, and with
a pin swap the route took all of it back. A swapped cell keeps its master and
place, so the ECO did not route its nets again, and the gain that the
estimate showed was never built. With sizing alone the second pass upsized
``place13546`` (``sg13g2_buf_2`` to ``sg13g2_buf_4``), which held after the
route. The flow now repairs setup by sizing alone, in up to two passes, and
buffers the net of a weak driver that has no stronger cell.

Not checked
-----------

No trial went to GDS, and sign-off read none of them. The cause of the worse
pre-ECO setup (-0.711 ns against -0.051 ns in release-3) was not traced
beyond the path above. Whether a pin swap of an earlier ECO (release-3) left
a wire on the old pin was not checked; LVS of release-3 passed.
