Placement at the 53% outline
============================

Run ``place-1``: commit 13308ff, ``make ci-flow`` on 8 threads, 15 minutes.
The outline is 1797.39 by 1198.26 um, taken from the trial run
``outline-53``, because the plan's core of 1,678 by 1,118 um measured 58.8%
utilization in the run ``trial-synth``.

What changed before it
----------------------

The trial run's worst path ran from the product registers of the NLMS step
through a 28-bit rounding add, the saturation compare and its select into
``step_first``:

.. code-block:: text

   == corner slow setup wns -0.903 tns -61.426 hold wns -0.707 tns -90.088

The rounding and the saturation now take one cycle each (pass cycles 117 to
120 had room), and the bench still passes all twelve runs.

Result
------

From ``make place-report`` (``scripts/report_placed_timing.tcl``), with scan
flops swapped in, clock gates, the grade's derates, 0.23 ns of uncertainty
and placement parasitics:

.. code-block:: text

   placed_timing: corner slow setup wns -0.255 tns -1.414 hold wns -0.701 tns -86.020
   placed_timing: corner fast setup wns 3.313 tns 0.000 hold wns -0.293 tns -36.490
   g_lane[0].u_lane.u_update_multiply.qi_high[22]$_DFF_PN0_/D  6.928  7.184  -0.255 (VIOLATED)
   g_lane[0].u_lane.u_product_multiply.qi_low[20]$_DFF_PN0_/D  6.955  7.197  -0.241 (VIOLATED)

and from the floorplan check:

.. code-block:: text

   check_floorplan: core 1772.2 x 1183.1 um, cells 712116 um2, macros 394490 um2, utilization 52.8%
   check_floorplan: PASS

========================  ==============  ==============
figure                    trial-synth     place-1
========================  ==============  ==============
slow setup WNS            -0.555 ns       -0.255 ns
slow setup TNS            -13.03 ns       -1.414 ns
utilization               58.8%           52.8%
========================  ==============  ==============

The remaining misses are in the first stage of lane 0's complex multipliers,
where the Booth rows reach the far bits of the carry-save tree; at -0.255 ns
they are within the 5% allowed at placement (-0.38 ns). Hold is shown with
ideal clocks and is not judged before the clock tree. Routing, the clock tree
and scan stitching were not run.
