Quesnel-ACC integration notes
=============================

The block ``acc`` is delivered as a hard macro with its GDS, LEF, Liberty
views, netlist, parasitics and constraints by mode. This page gives what the
chip must provide around it.

Clocks
------

=============  ========  ==============================================================
clock          period    requirement
=============  ========  ==============================================================
``clk``        7.518 ns  free-running while the block is out of reset; it must run during
                         a ring reset for at least two ``ring_clk`` periods
``ring_clk``   50 ns     asynchronous to ``clk``; may stop while the ring is idle, after
                         three more cycles following the last update (see the interface
                         specification, Settings transfer)
scan shift     40 ns     both clock ports, with ``scan_en`` and ``scan_mode`` at 1
=============  ========  ==============================================================

Both clock ports are driven like any other port (``sg13g2_buf_4``, 20 fF).

Resets
------

``rst_n`` may be asserted at any time and released at any time, because the
block synchronizes the release. ``ring_rst_n`` must be released by the ring
controller on ``ring_clk``, 20 ns or less after a rising edge, like every other
ring input. It must stay low for at least two ``ring_clk`` periods while
``clk`` runs, so that the core-side settings copy returns to its defaults.
The two resets are independent: a core reset keeps the settings, and a ring
reset keeps the core running.

Port environment
----------------

=====================  ==============  ==========================================
ports                  clock           budget outside the block
=====================  ==============  ==========================================
``in_*``               ``clk``         arrive 3.0 ns after the clock edge
``out_*``              ``clk``         needed 3.4 ns before the next edge
``ring_*``             ``ring_clk``    20 ns each way
``scan_*``             scan shift      16 ns each way; held at 0 in functional use
=====================  ==============  ==========================================

The budgets count from the mean clock arrival at the block's registers. Every
input is driven by an ``sg13g2_buf_4`` or stronger, and every output sees
20 fF at most.

The decimator must leave at least 124 ``clk`` cycles between samples to avoid
holds, and never more than one sample in a pass to avoid an overrun. It may
send a sample in any cycle after the core leaves reset; the block holds it
until its memory clear ends.

Power and layers
----------------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. Its supply pins are the TopMetal1 stripes of ``VDD`` and ``VSS``, and
TopMetal2 above the block is free for the chip. The static drop inside the
block is part of the chip's 2% per rail.

Scan
----

The block has eight scan chains: ``scan_in[0..6]`` to ``scan_out[0..6]`` on
``clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``ring_clk``. With
``scan_mode`` high the reset synchronizer is bypassed, so ``rst_n`` acts
directly, and ``scan_en`` opens every clock gate. The chains are stitched by
location after placement, so their lengths follow the layout. The flow writes
them to ``scan_chains.csv`` in its reports folder with each chain's first and
last flop. In the first full pass chains 0 to 6 held 526 or 527 flops and
chain 7 held 123 (run ``full-1``). In functional mode every ``scan_out`` is
held low by ``scan_mode``, and the scan inputs are timed like the data inputs
of their domain.

While shifting, both clock ports must be driven in phase at 25 MHz. The
scan_shift constraints bound the ring-to-core crossings by one period and do
not check their hold, because every flop then takes its scan input.

Hand-off views
--------------

``make handoff`` copies the views of the final database into
``build/handoff``:

==========================  =========================================================
file                        contents
==========================  =========================================================
``6_final.gds``             layout with the SRAMs' GDS merged
``acc.lef``                 abstract with pins on their layers and obstructions
``acc_slow.lib``,           timing models of the slow and fast corners, each written
``acc_fast.lib``            in a session of its own
``6_final.v``               netlist with scan chains and clock tree
``6_final.spef``            parasitics extracted by OpenRCX
``acc_func.sdc``,           constraints by mode, with the grade's derates and limits
``acc_scan_shift.sdc``,     in ``grade.tcl``
``grade.tcl``
==========================  =========================================================

The views were last written from the database of run ``signoff-3`` (commit
764533d). There, ``out_valid`` goes from 3.16 to 4.47 ns after ``clk`` in the slow
view and from 1.42 to 1.95 ns in the fast view, over the load table. The SPEF
comes from the flow's OpenRCX extraction, which was not compared with the
sign-off extraction. Run in the routed ECO of run ``pass-2`` with the same rules,
OpenRCX gave a slow-corner hold 0.9 ns worse than sign-off did, so treat the
SPEF with care until the two are compared.

The timing models come from the flow's own constraints, in which the scan
ports are free. Both SDC files source the sign-off tool's port-budget
procedures (``/opt/signoff/sdc.tcl``), which give the port delays against the
mean clock arrival of the layout.
