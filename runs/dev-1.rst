Development run of the new RTL, tree, route hook and ECO
========================================================

Run ``dev-1``: the flow of commit cb9c7f7 (the pipeline cuts and detector
change of e157c53, the tree of run ``tree-1``, the trunk-guide hook of run
``trunks-1`` and the extracted-parasitics ECO of run ``eco-2`` with a slew
repair added) from synthesis to GDS in a development build on 6 threads
(8 for the final stage), then ``signoff run signoff/acc.toml`` and the own
checks on that build.

Results
-------

.. code-block:: text

   stage_timing: corner slow setup wns -0.001 tns -0.001 hold wns 0.134 tns 0.000
   stage_timing: corner fast setup wns 2.988 tns 0.000 hold wns 0.100 tns 0.000
   ECO before: slow setup wns -0.051 tns -0.051, hold wns 0.142 tns 0.000
   ECO before: fast setup wns 3.081 tns 0.000, hold wns 0.012 tns 0.000
   ECO before: 7 slew and 2 capacitance violations
   ECO after: slow setup wns -0.424 tns -2.505, hold wns 0.166 tns 0.000
   ECO after: 4 slew and 2 capacitance violations
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net17715 on Metal3 at _179126_/B1 (ratio 325.28, at most 200.00)
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.28523 ns, u_front_end.u_upper.u_cordic.x_shift[0]$_DFFE_PN0P_/Q
         to u_front_end.u_upper.u_channel_filter.waiting[19]$_DFFE_PN0P_/D; 7 of 9046 endpoints miss
   PASS  drc          3 of 3 items passed, 1437 s
   SIGNOFF FAIL acc (not signed off): 26 passed; failed: antenna, record; open: slack, electrical

==================================  ==================  ==================
figure                              signoff-4           dev-1
==================================  ==================  ==================
setup, func, slow / typ / fast      -0.696 / +1.968 /   -0.285 / +2.454 /
                                    +2.785 ns           +3.099 ns
hold, func, slow / typ / fast       +0.029 / +0.091 /   +0.166 / +0.128 /
                                    -0.027 ns           +0.029 ns
slew and capacitance misses         12 slew, 1 cap      4 slew, 2 cap
                                                        (SRAM pins only)
idle power                          19.46%              9.11%
gated share                         98.5%               98.7%
utilization                         53.35%              53.66%
placed cells, cell area             60,234, 841,575     59,115, 848,680
                                    um2                 um2
workload power                      51.07 mW            49.75 mW
routed-clock report                 398 (old rule)      683 problems on 469
                                                        trunk nets
DRC, LVS                            0, clean            0, clean
==================================  ==================  ==================

Diagnosis
---------

The tree and the pipeline cuts closed setup on the extraction to -0.051 ns
before the ECO (that endpoint a flow-only path from ``scan_en``), and the
ECO's own hold repair was not needed at the slow corner. The ECO's
``repair_design`` then put a ``sg13g2_buf_1`` (``fanout17719``, 8 loads,
97 fF, 0.61 ns transition) on the fanout net of the front end's
``x_shift[0]``, which cost 0.50 ns on that path:

.. code-block:: text

   before:  place11435/X (sg13g2_buf_2) ...                      slack +0.216
   after:   2  0.062  0.068  0.185  3.075 ^ fanout15023/X (sg13g2_buf_8)
            8  0.097  0.614  0.587  3.662 ^ fanout17719/X (sg13g2_buf_1)

It fixed 3 of the 7 slew misses and none at the SRAM pins. The incremental
route of its 69 nets also broke one antenna rule, which the pre-ECO database
passed (``check_antennas``: 0 violations before, 1 after). Commit d84c644
drops ``repair_design`` from the ECO and repairs antennas after its routes
(up to ``ECO_ANTENNA_ROUNDS`` rounds). A driver run of that ECO on the pre-ECO
database of this run found 2 antenna violations after the incremental route
and went on to repair them.

The idle ratio fell from 19.46% to 9.11% (3.8 of 41.9 mW at the CTS stage),
from the tree and from the front end's evaluated passes, which keep its gate
closed after pass cycle 20 in three passes of four when no side is present.

Not checked
-----------

The ``record`` failure is the bookkeeping of runs/signoff.csv, which a
``--record`` run rewrites. ``make handoff``, the scan flush and the
four-state simulation were not run on this build.
