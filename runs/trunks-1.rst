Clock trunks below Metal4
=========================

Run ``trunks-1``: the trunk nets of the routed database of run ``signoff-4``
(``5_2_route_pre_eco.odb``, whose ECO changed nothing) routed again in
trials. Each trial read a copy, removed the wires of the 736 nets on rule
``clock_trunk``, sourced the route hook below with one Metal2 and Metal3
width, and ran ``detailed_route`` with at most 64 iterations on 4 threads,
which took about 10 minutes. The routed-clock report read each result. The
trial script itself is not kept.

Pieces
------

On run ``signoff-4`` the report found 398 problems on 291 of the 533 trunk
nets. Every one was a connected piece of Metal2 and Metal3 wire, and all but
one touch a pin. The database sorts them into three groups:

=======================================  ====  ======  ===============  =========================
group                                    nets  pieces  Metal2 and       guides of the net
                                                       Metal3 wire
=======================================  ====  ======  ===============  =========================
trunk with a flop among its loads        21    40      4,537 um, up to  Metal2 and Metal3 runs
                                                       369 um           away from pins (20 nets),
                                                                        no Metal4 or Metal5 (16)
both pins in one gcell (root gate and    11    11      35 um            Metal1 and Metal2 only
its buffer, delay buffers)
pins in gcells of a net on Metal4 and    259   347     3,067 um         Metal4 and Metal5, with
Metal5                                                                  Metal1 to Metal3 only in
                                                                        the pins' gcells
=======================================  ====  ======  ===============  =========================

Most pieces touch the input of a ``sg13g2_buf_16`` (488 pin contacts) or its
output (161). The root gates (``sg13g2_slgcp_1``) have 26 and flops 24. 339
pieces reach outside the outline of every cell they touch, and 220 join two
or more pins. The median piece is 6.7 um long.

Cause
-----

Global routing applies the clock layers only to a clock net without a flop
clock pin among its loads. The 21 mixed trunks were therefore routed like
signal nets, and 20 of them run on Metal2 and Metal3 between their pins,
while no other trunk has a Metal2 or Metal3 guide away from its pins. A net whose pins share one gcell is not
routed globally, so it gets guides only on the pin layers. Every other trunk
gets guides on Metal1 to Metal3 over the whole 7.2 um gcell of each pin. The
detailed router uses those guides freely. Metal4 is vertical, so a horizontal
step from the pin to the trunk's Metal4 track is taken on Metal3, and two
pins in neighbouring gcells are joined on Metal2 and Metal3.

The report also changed. It passed any piece that stayed within four pitches
(1.92 um) of a pin, and now passes only a straight via stack inside the
cell's outline (see the verification guide, section Own checks). On the same
database that reads 599 problems on 362 nets.

Trials
------

The new hook ``flow/detail_route_pre.tcl`` lifts each trunk guide below
Metal4 by two layers (Metal2 to Metal4, Metal3 to Metal5). Only the pins'
gcells keep guides from the pin up to Metal5. The hook also gives the trunk
rule a wide width on Metal2 and Metal3.

.. code-block:: text

   Clock trunks: 1765 guides of 224 nets lifted onto Metal4 Metal5

After the hook every trunk has guides on Metal4 or Metal5, and its Metal2 and
Metal3 guides (2,985 on each layer) lie only in its pins' gcells.

=====================  ========  ====  ===========  =======  =============================
trial                  problems  nets  wire below   longest  router violations after the
                                       Metal4       piece    first pass, at the end
=====================  ========  ====  ===========  =======  =============================
as routed (signoff-4)  599       362   7,898 um     369 um   full route, 0
guides lifted          661       369   3,626 um     42.5 um  996, 0
lifted, 0.6 um         622       344   2,861 um     45.8 um  1,260, 0
lifted, 1.2 um         554       321   2,052 um     25.4 um  1,385, 0
lifted, 2.4 um         stopped   -     -            -        6,375, 1,573 after the fourth
lifted, 10 um          stopped   -     -            -        24,042, 13,360 after the second
=====================  ========  ====  ===========  =======  =============================

Lifting the guides takes the long runs of the mixed trunks up to Metal4 and
Metal5. Their pieces fell from 4,537 um to 412 um of wire. It leaves the pins'
gcells as they were, and the count rises because a long run becomes several
short pieces at its pins. A wider trunk rule on Metal2 and Metal3 makes those
layers costlier for the trunks. Near pins the router still draws 0.20 um,
and both widths appear in the report. At 1.2 um the wire below Metal4 fell
to a quarter of the routed figure and the router ended with 0 violations.
From 2.4 um up the router drew wide wire in the pins' gcells, where it
shorted neighbours and needed more via cuts (2,117 minimum-cut violations on
Metal3 at 2.4 um after the first pass), and those trials were stopped while
still far from 0.

Fix
---

The flow runs the hook before detailed routing (``PRE_DETAIL_ROUTE_TCL``),
with ``CLOCK_TRUNK_LOW_WIDTH`` at 1.2 um in flow/config.mk. The report still
fails, with 554 problems in the trial. The detailed router has no setting
that keeps one net off a layer inside its guides, so the jogs of the pin
stacks (165 pieces up to 1 um) and the joins between pins in neighbouring
gcells (131) remain.

Not checked
-----------

The trials routed only the trunks on a routed database. A full flow run with
the hook, its timing, the ECO and the ``signoff`` run (DRC, LVS, antennas)
were not run, so the router's own count is the only DRC figure here. The two
clock ports (``clk`` on Metal3 and ``ring_clk`` on Metal2 at the die edge)
cannot be reached inside their pin shapes and fail in every trial. The
pieces between a root gate or delay buffer and the next buffer in the same
gcell remain (10 of 11 at 1.2 um).
