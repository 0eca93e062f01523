Clock tree designed for less insertion delay
============================================

Run ``tree-1``: variants of the clock-tree stage on the placement of run
``signoff-5`` (commit eeced05, the RTL before the pipeline cuts), each built
with ``make do-cts`` on 3 or 4 threads, judged with ``make cts-report`` (timing
after the post-tree repair, placement parasitics with clock wires estimated
as trunks, and the new per-branch table of ``scripts/clock_branches.tcl``) and
with ``scripts/idle_power.tcl`` on the tree's netlist and placement-estimated
parasitics at the typical corner, as in run ``power-1``.

Cause
-----

The tree of ``signoff-5`` reached 2.9 to 3.3 ns at the slow corner, and every
shorter branch was padded to that with chains of ``sg13g2_buf_16``, 207 of
them. Three things made it deep:

- The platform estimates clock wires at 2.49 ohm and 0.145 fF per um, a
  single-width lower-metal wire. A double-width Metal4 or Metal5 trunk has
  about 0.33 ohm per um, so the builder saw eight times the wire delay and
  put repeaters every 200 um.
- Each fine-grained gate (``sg13g2_slgcp_1``) drove the wire to its subtree's
  root alone, at about 0.4 ns transition:

  .. code-block:: text

     1  0.062  0.398  0.379  9.332 ^ _182091_/GCLK (sg13g2_slgcp_1)
     2  0.079  0.067  0.244  9.576 ^ clkbuf_0__090826_/X (sg13g2_buf_16)

- The SRAM clock pins were balanced with the flops, so their paths were
  padded too, and the read paths had only 4 ps of slack.

Fixes
-----

=========  ==============================================================
variant    change
=========  ==============================================================
base       the tree of ``signoff-5``
A          clock wires estimated at 0.329 ohm and 0.126 fF per um before the
           tree is built, repeaters at most every 1,000 um
B          A, and every delay buffer with one load within 60 um swapped to
           ``sg13g2_buf_2``
C          B, and a ``sg13g2_buf_16`` beside every fine-grained gate with more
           than eight loads
D          A and the gate buffers of C, without the swap
F          D, and the SRAM clock pins taken off the tree and hung on a
           ``sg13g2_buf_8`` by each pin, fed 0.3 ns ahead of their flops
G          F, and the inner buffers of each delay chain swapped to
           ``sg13g2_buf_2``, each chain then shortened by the stages it lost
=========  ==============================================================

Results
-------

Latency is the mean clock arrival of the flops of each branch at the slow
corner with the late derate (maximum in parentheses). Setup and hold are the
worst slacks after the post-tree repair.

=========  ==============  ==============  ==============  ==============  ============  ============  ========  ======
variant    lanes 0 / 1     ungated clk     front end       NLMS unit       delay bufs    slow setup    fast      idle
                                                                           (um2)         (ns)          hold      ratio
=========  ==============  ==============  ==============  ==============  ============  ============  ========  ======
base       2.99 / 2.91     2.90 (3.33)     2.86 (3.09)     2.84 (3.08)     207 (9,390)   -0.328        -0.045    19.28%
           (3.23 / 3.05)
A          2.73 / 2.75     2.79 (2.98)     2.75 (2.89)     2.68 (2.90)     173 (7,847)   -0.191        +0.100    18.31%
           (2.92 / 2.86)
B          2.82 / 2.85     2.99 (3.41)     2.79 (3.22)     2.71 (3.23)     173 (3,602)   -0.792        +0.096    16.20%
           (3.17 / 3.15)
C          2.41 / 2.45     2.63 (3.06)     2.50 (2.68)     2.47 (2.87)     144 (3,629)   -0.334        +0.100    16.19%
           (2.75 / 2.98)
D          2.41 / 2.45     2.53 (2.77)     2.47 (2.57)     2.43 (2.59)     144 (6,532)   -0.235        +0.099    not run
           (2.58 / 2.77)
F          2.53 / 2.45     2.59 (2.87)     2.46 (2.61)     2.46 (2.57)     105 (4,400)   -0.286        +0.100    17.25%
           (2.66 / 2.63)
G          2.58 / 2.55     2.49 (2.74)     2.45 (2.67)     2.44 (2.63)     92 (2,649)    -0.346        +0.100    16.19%
           (2.66 / 2.65)
=========  ==============  ==============  ==============  ==============  ============  ============  ========  ======

In F and G the SRAMs arrive at 2.12 to 2.20 ns, 0.26 to 0.38 ns ahead of the
flops of their branch. The flow's log of G:

.. code-block:: text

   Clock tree: clock wires estimated at 3.29E-04 1.26E-04 kohm and pF per um
   Clock tree: 46 fine-grained gates buffered with sg13g2_buf_16
   SRAM clock: 8 clock pins taken off the tree
   Clock tree: 40 buffers split the loads of 15 clock nets over 8
   Clock tree: 12 delay chains padded with 42 sg13g2_buf_2, 13 stages cut, worst latency change 0.156 ns

Swapping every single-load delay buffer (B, C) saved as much power as G but
spread the latencies of a branch by up to 0.68 ns and cost 0.6 ns of setup in
B, because a swapped buffer that drives 60 um of wire or a tree buffer's input
is slower than the one it replaced. G swaps only buffers that drive another
delay buffer and then cuts stages, which keeps the spread of F. G is the tree
the flow now builds.

Not checked
-----------

The variants were judged on placement parasitics only. Their setup figures
move by about 0.1 ns from one repair to the next, so A to G differ in setup
within that noise. The idle ratio was measured on the RTL before the
evaluated-pass change, which moves more of the idle power. The chain
compensation in G left one chain 0.156 ns off its old latency. No variant was
routed here.
