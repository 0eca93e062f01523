Peak level in one cycle: run peak-3
===================================

Run ``peak-3`` is ``make signoff SIGNOFF_ARGS=--record`` of commit a93d148
(peak level rising by 1/8, no side on before pass 32) in a clean clone with
an empty build folder on 8 threads. It was stopped after global-route repair.

Cause
-----

Global-route repair ended far below release 1.3's run ``reference-1``, and
its last round stopped on the peak level:

.. code-block:: text

          0* |  0 |   0 |    0 | 0 |   0 | +0.0% | -0.909 | -234.7 | -165.4 | 421 | u_front_end.u_lower.angle\[19\]$_DFFE_PN0P_/D
       2788* | 14 | 759 | 1021 | 0 | 844 | +0.9% | -0.477 |  -90.7 |  -66.3 | 421 | g_lane\[0\].u_lane.u_update_multi...
       3220* | 15 | 875 | 1157 | 0 | 964 | +1.0% | -0.476 |  -81.0 |  -60.0 | 421 | u_front_end.peak_level\[16\]$_DFF...

The path to ``peak_level[16]`` after the tree, on placement parasitics, runs
from ``input_sum`` through the subtraction of the peak level and the step's
addition, two ripple adders in one cycle:

.. code-block:: text

   Startpoint: u_front_end.input_sum[1]$_DFFE_PN0P_
   Endpoint: u_front_end.peak_level[16]$_DFFE_PN0P_
     3.470 ^ u_front_end.input_sum[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     9.428 v u_front_end.peak_level[16]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
     0.227   slack (MET)

Global routing takes about 0.6 ns from such a path, and the launch clock
arrives 0.41 ns after the capture clock there.

Fix
---

Commit 718b074 registers the error of the peak level in pass cycle 3 and
steps the level in cycle 4, as the input level already does. The values are
unchanged, and the bench passed against the same expected files. Run
``peak-4`` lays out 718b074 (runs/peak-4.rst).
