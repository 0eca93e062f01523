Clock trunks routed alone on Metal4 and Metal5
==============================================

Run ``trunks-2``: trials of the route stage of run ``release-1``, started from
its global-route database (``5_1_grt.odb``) with ``clk`` moved onto Metal5 and
``ring_clk`` onto Metal4 at their release positions, on 7 or 8 threads, in a
development clone of commit 63bf425. The routed-clock report read each
result. The route stage did not complete, so neither the trial scripts nor
the flow step below were kept in the flow, and the release build routes the
trunks as ``trunks-1`` does.

Problems of release-1
---------------------

The report found 683 problems on 361 of the 469 trunk nets. They sort by
cause as follows. Coordinates are from the database, in um.

=========================================  ========  ====  ========  ==================================
class                                      problems  nets  wire      example
=========================================  ========  ====  ========  ==================================
Metal2 or Metal3 jog at one pin stack      475       251   1,375 um  ``_096226_`` (144.36, 1142.64),
                                                                     6.24 um of Metal3 from
                                                                     ``clkbuf_0__096226_/A``
join of pins in neighbouring gcells        121       92    1,411 um  ``clknet_0__096227_`` (628.20,
                                                                     1131.72), 3.36 um of Metal2 and of
                                                                     Metal3 between two buffer inputs
net with no Metal4 or Metal5 at all        75        75    533 um    ``g_lane_0__u_gate_u_cell_root``,
(57 gate to gclk buffer, 5 root gate to                              2.94 um of Metal2
root buffer, 7 delay buffer pairs, 6
others)
pad patch outside the pin's cell           10        10    0         ``delaynet_35_clk`` (1141.44,
                                                                     765.24), Metal3 past
                                                                     ``delaybuf_36_clk/A``
port pins                                  2         2     14.5 um   ``ring_clk`` (991.56, 1245.12),
                                                                     12.60 um of Metal2
=========================================  ========  ====  ========  ==================================

Cause and fix
-------------

Inside its guides the detailed router treats Metal2 and Metal3 as ordinary
layers for a trunk, and it has no layer limit per net. Its lowest routing
layer, however, applies to every net that it routes. With only the trunks
given guides and ``set_routing_layers -signal Metal4-Metal5``, it reaches each
Metal1 pin by a via stack at one access point and puts no wire on Metal2 or
Metal3. The trial step (at the end of the ``PRE_DETAIL_ROUTE_TCL`` hook) did
this in a session of its own, because
the router keeps the layer range of its first run in a session. A main route
in the same session stood at 10% of its first pass after 10 minutes. The
routes were copied back as fixed wire, and every Metal2 or Metal3 pad patch
that stuck out of its cell was mirrored about its via. The pin step put
``clk`` on Metal5 and ``ring_clk`` on Metal4.

=====================================================  ========  ====  ==========  ========
trial                                                  problems  nets  router DRC  time
=====================================================  ========  ====  ==========  ========
release-1 as routed                                    683       361   0           1,563 s
trunks alone on Metal4 and Metal5                      31        31    0           68 s
  and pad patches mirrored (200 patches)               0 (PASS)  -     0           -
  then the main route, trunks as routed wire           192       121   0           19 min
  then the main route, trunks as fixed wire            0 (PASS)  -     0           19 min
full route stage with the hook (antenna repair, ECO)   stopped   -     0           36 min
=====================================================  ========  ====  ==========  ========

In the full route stage the main route ended with 0 violations, and the ECO
read slow setup +0.105 ns (release-1: -0.051 ns), slow hold +0.134 ns (0.142),
fast hold +0.008 ns (0.012), with 13 slew and 1 capacitance violations (7
and 2). The stage then stopped with ``Design has unrouted nets``. The antenna
repair after the main route had put diodes on six trunk nets (``clk``,
``front_end_clk``, ``g_lane[1].lane_clk`` and others), and the router cannot
join a new pin to a fixed route.

A second trial checked the trunk antennas right after the trunk route,
repaired them there and routed the trunks again, with every trunk cell held
in place (``FIRM``). The first check found 4 violations and inserted 4 diodes.
The second trunk route then stopped with ``DRT-1231`` (pins of non-trunk
cells without an access point, for example ``_129889_/Y``). That error most
likely comes from the cells that the diode legalization moved. This is where
the run stopped.

Not checked
-----------

No full flow run was made. The new pin positions (``clk`` at y 832.02 um and
``ring_clk`` at x 866.88 um) were seen only on the pin placement step. The
timing of the fixed-wire trial was not extracted. Sign-off DRC, LVS and the
antenna deck were not run on any trial. The clock insertion delay was
measured only on release-1 (mean 2.484 ns on the ``clk`` registers, slow
corner, by a trial script).
