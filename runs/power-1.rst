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
