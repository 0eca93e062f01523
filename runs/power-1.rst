Idle power of the clock tree
============================

Runs ``pw``, ``pw2``, ``pw3`` and ``pw4``: tree variants of the placement of
run ``full-1`` (``pw``) and of commit 55dcd6c (the others), each followed by
``scripts/idle_power.tcl`` on the tree's netlist with placement-estimated
parasitics at the typical corner. The script runs the ``idle`` and
``workload`` cases on the netlist in Verilator and compares standard-cell
power, without the SRAMs, over the window after the memory clear.

Results
-------

==========  ============================================  =========  ==========  =======  ============
run         tree                                          idle (mW)  load (mW)   ratio    setup (ns)
==========  ============================================  =========  ==========  =======  ============
full-1      tool's choice (sg13g2_buf_16 only)            9.50       44.21       21.49%   -0.091
pw          buf_2 to buf_16 offered, buf_4 sink clusters  9.57       40.92       23.38%   -0.010
pw2         as pw, gates closed outside working cycles,   8.65       39.58       21.85%   -0.260
            ``-delay_buffer_derate 0``
pw3         as pw, ``-no_insertion_delay``                not run    not run     n/a      -0.721
pw4         buf_2 and buf_4 only, buf_4 root              5.41       32.39       16.72%   -0.488
==========  ============================================  =========  ==========  =======  ============

The setup column is the slow-corner WNS after the post-tree repair, from
``make cts-report``.

Diagnosis
---------

On the tree of ``full-1`` the clock network drew 5.91 of the 10.74 mW that
STA gave for the idle run (55%), split by root as follows:

.. code-block:: text

   clocktree u_gate_front_end.u_cell    2.714 mW
   clocktree port                       1.959 mW
   clocktree u_gate_nlms.u_cell         1.213 mW

Most of it is in ``delaybuf`` cells that the tree builder adds to balance
latencies: 219 to 233 ``sg13g2_buf_16`` in every run but ``pw4``. About 60 of
them sit on the ungated branch from the ``clk`` port, where a chain of 23
delays the sequencer's 20 registers to the 3.5 ns latency of the gated
trees, and they run in idle. Offering smaller buffers changed the leaves but
not the delay buffers (``pw``). Closing the front-end and NLMS gates outside
their working cycles (commit 55dcd6c) saved 0.9 mW idle (``pw2``). Only
``pw4``, whose delay buffers became ``sg13g2_buf_4``, came near the limit,
with 0.86 ns of skew inside lane 1 and setup 0.49 ns short.

Next
----

The idle figure stays open in signoff/pending. The next pass moves the
sequencer's registers behind an always-open gate in the hub, so that their
branch needs no delay chain, and gives the tree delay buffers of low drive.

Idle power by cell class
------------------------

The activity of run ``pw2`` was read back onto its netlist and parasitics
(typical corner) and summed by cell class. The delay buffers draw the largest
share of the idle power, ahead of the rest of the tree:

=====================================  ==========  ==========
class                                  idle (mW)   load (mW)
=====================================  ==========  ==========
tree delay buffers (``delaybuf_*``)    2.854       4.033
other tree buffers                     2.079       8.488
clock gates                            0.111       0.198
front-end flops                        1.486       1.642
lane flops                             0.070       10.757
other flops                            0.157       0.346
combinational logic                    1.889       14.120
total                                  8.648       39.581
=====================================  ==========  ==========

Without any delay buffer the ratio would be 16.3% (5.79 of 35.55 mW), so the
delay chains alone do not account for the miss. On the tree of commit 764533d
the chains run up to 17 ``sg13g2_buf_16`` long and span up to 350 um, so they
also carry the clock across the die, and a swap to one delay cell per six
buffers would change the latency where the chain drives long wires (a swap to
``sg13g2_buf_2`` moved some sinks by up to 0.43 ns at the slow corner). The
chains pad the short branches (the ring-to-core crossing registers, the ungated
sequencer registers and the ungated front-end registers) to the 3.3 to 3.5 ns
of the lanes' fine-gated branches. A tree with less insertion delay under the
root gates is the next step, and it would also reduce the derated clock
pessimism on the setup paths.
