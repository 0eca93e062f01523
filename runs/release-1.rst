Release run 1.0
===============

Run ``release-1``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d84c644, with an empty build folder, on 8 threads. It ran without a
stop in 1 hour 31 minutes (05:47 to 07:18). ``make handoff`` then ran in the
same clone on that build, and ``scripts/delivery_reports.sh`` wrote the
excerpts in runs/release/.

The flow printed:

.. code-block:: text

   Clock tree: clock wires estimated at 3.29E-04 1.26E-04 kohm and pF per um
   Clock tree: 62 fine-grained gates buffered with sg13g2_buf_16
   SRAM clock: 8 clock pins taken off the tree
   Clock tree: 50 buffers split the loads of 20 clock nets over 8
   Clock tree: 9 delay chains padded with 36 sg13g2_buf_2, 12 stages cut, worst latency change 0.164 ns
   Clock trunks: 1853 guides of 248 nets lifted onto Metal4 Metal5
   ECO before: slow setup wns -0.051 tns -0.051, hold wns 0.142 tns 0.000
   ECO before: fast setup wns 3.081 tns 0.000, hold wns 0.012 tns 0.000
   ECO: 42 nets to route again
   ECO: 0 rounds of antenna repair
   ECO after: slow setup wns -0.051 tns -0.051, hold wns 0.166 tns 0.000
   ECO after: fast setup wns 3.081 tns 0.000, hold wns 0.029 tns 0.000

The verdict and the own checks:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.050565 ns, u_front_end.skip_prepare$_DFF_PN0_/Q
         to u_front_end.u_upper.angle[19]$_DFFE_PN0P_/D; 1 of 9046 endpoints miss
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 1420 s
   SIGNOFF OPEN acc (not signed off): 27 passed; open: slack, electrical
   PASS  scan_flush
   PASS  four_state
   PASS  idle_power
   PASS  gated_share
   PASS  utilization
   OPEN  clock_trunks  (listed in signoff/pending)
   PASS  grade

``make signoff`` exited 0, and ``--record`` rewrote runs/signoff.csv. The
verdict was taken with the pending list of d84c644, whose rows had the keys of
today's list and the figures of run ``signoff-4``. The commit that records this
run rewrites their text with the figures below and drops the ``idle_power``
row, whose check now passes. ``signoff run --only slack,electrical`` on this
build with the new list gives both groups OPEN, as before.

====================================  ==============================  ==============================
figure                                signoff-4 (8933922)             release-1 (d84c644)
====================================  ==============================  ==============================
setup, func, slow / typ / fast        -0.696 / +1.968 / +2.785 ns     -0.051 / +2.454 / +3.099 ns
setup endpoints missing               80                              1
hold, func, slow / typ / fast         +0.029 / +0.091 / -0.027 ns     +0.166 / +0.128 / +0.029 ns
setup, scan_shift, slow               +17.94 ns                       +18.83 ns
slew, capacitance                     12 slew, 1 capacitance          7 slew, 2 capacitance
clock insertion delay (mean, slow)    about 3.4 ns                    2.29 ns
delay buffers in the tree             about 230 sg13g2_buf_16         88 (2,685 um2)
idle power                            19.46% (8.30 of 42.66 mW)       9.11% (3.78 of 41.47 mW)
gated share                           98.5%                           98.7%
workload power, clock, SRAMs          51.07, 15.28, 9.06 mW           49.74, 14.23, 8.88 mW
logic cells at synthesis              46,489                          49,354
placed cells, cell area               60,234, 841,575 um2             59,107, 848,609 um2
utilization                           53.35%                          53.66%
IR drop                               0.06%                           0.077%
routed-clock report                   398 problems (looser rule)      683 problems on 469 trunks
DRC, LVS, router, antennas            0, clean, 0, met                0, clean, 0, met
====================================  ==============================  ==============================

Clock insertion delay per branch, slow corner with the late derate, from
``scripts/clock_branches.tcl`` on the final database with sign-off's
slow-corner constraints and parasitics (flops, then SRAMs). The arrivals read
that way carry a common offset of 27.06 ns, which is taken off here, so that
the ``ring_clk`` mean equals sign-off's clock arrival figure (1.048 ns); the
``clk`` flops then average 2.31 ns against sign-off's 2.29 ns.

========================  ===================  ============  ============
branch                    flops (ns)           mean (ns)     SRAMs (ns)
========================  ===================  ============  ============
lane 0                    2.11 to 2.38         2.26          1.91 to 1.92
lane 1                    2.16 to 2.53         2.43          1.94 to 1.95
front end                 2.22 to 2.57         2.29          2.09
NLMS unit and delay       2.15 to 2.42         2.21          1.97
ungated ``clk`` sinks     2.23 to 2.76         2.32
``ring_clk``              0.94 to 1.26         1.05
========================  ===================  ============  ============

The sequence that led here is in runs tree-1 (the tree), eco-2 (the ECO on
extracted parasitics), trunks-1 (the trunk guides) and dev-1 (the first full
pass of these changes, whose ECO slew repair was then dropped).

Not run on this build: the stricter antenna deck and IR drop with the chip's
bumps. ``make handoff`` merged the GDS once more after the sign-off run (the
flow's merge step runs again whenever the finish target is made), so the
hand-off GDS is a second merge of the same database.
