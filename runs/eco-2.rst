Hold ECO on extracted parasitics
================================

Run ``eco-2``: the ECO hook of this change (flow/eco.tcl with
flow/eco_extract.tcl) in the route step of a development build, started from
the global-routed database of run ``signoff-5`` (commit eeced05) with
``make do-5_2_route`` on 4 threads, then the fill and final steps and
``signoff run --only slack`` on the result.

Cause of the -0.879 ns
----------------------

The trial of run ``pass-2`` read slow-corner hold at -0.879 ns and setup at
+0.114 ns. Sign-off extracts the layout once with the platform's rules and
writes the corners' SPEF files with scaled capacitance. The bodies of its three
files equal the flow's ``6_final.spef`` line for line, and only the header
differs:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The final database of ``signoff-5`` was timed in OpenROAD with both corners'
Liberty loaded and the flow's SDC (``constraints/acc_flow.sdc``, read with
``::clock_tree_built`` set), in the ways below:

==================================================  ============  ============  ============  ============
parasitics                                          slow setup    slow hold     fast setup    fast hold
==================================================  ============  ============  ============  ============
sign-off (its own session per corner)               -0.696        +0.029        +2.785        -0.027
sign-off's files, ``read_spef -corner`` for each    -0.696        +0.029        +2.766        -0.027
nominal file for both corners                       -0.474        +0.002        +2.798        -0.016
nominal file for the fast corner only               +0.114        -0.879        +2.767        -0.003
nominal file, derates removed                       +0.650        +0.189        +3.047        +0.065
nominal file, ideal clocks                          -0.201        +0.289        +3.050        +0.096
==================================================  ============  ============  ============  ============

Only a slow corner without parasitics gives both figures of ``pass-2``. Its
worst hold path is an SRAM data input whose Liberty hold time, at the steep
slews of unloaded nets, is 1.03 ns:

.. code-block:: text

   Startpoint: sample_q[15]$_DFFE_PN0P_
   Endpoint: u_wanted_delay.u_ram.u_macro
      1.0275    3.5782   library hold time
               -0.8786   slack (VIOLATED)

Sign-off times that endpoint at +0.810 ns. The other candidates do not move
slow hold by that much. Nominal capacitance at both corners reads slow setup
0.22 ns better than sign-off, and an SDC read without ``::clock_tree_built``
loses the reference register of the port budgets, which put a scan input's
hold at -1.909 ns. The design has no generated clock, so both corners can
share one session. The reset synchronizer and the ``ring_clk`` paths agree
with sign-off once the parasitics are right.

A second fault showed up when the hook extracted in its own session. OpenRCX
rewrites the wires that it extracts, and the following ``detailed_route``
stops on them:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(607.975, 635.17) end=(608.16, 634.62), layer Metal2 on net net1179

Fix
---

The hook writes the routed database and runs flow/eco_extract.tcl on it in a
separate openroad session. That script extracts with ``RCX_RULES`` and
writes one SPEF per corner with the capacitance scale of ``ECO_CAP_SCALE``
(slow 1.12, fast 0.88), and the hook reads each with ``read_spef -corner``.
Hold is then repaired to ``ECO_HOLD_MARGIN`` (now 0.05 ns, on extracted
figures), endpoints that ``repair_timing`` leaves under the margin get a
``sg13g2_dlygate4sd1_1`` where setup has 1 ns to spare, only new and resized
cells are legalized, the touched nets are routed incrementally, and the
result is extracted again.

Agreement with sign-off
-----------------------

The hook's first extraction, compared endpoint by endpoint with sign-off's
``func`` reports of the ``signoff-5`` database:

========================  ======  =====  ========  ========  ===================
endpoint group            corner  check  sign-off  ECO       largest difference
========================  ======  =====  ========  ========  ===================
register paths            slow    setup  -0.696    -0.696    0.3 ps
register paths            slow    hold   +0.284    +0.284    0.3 ps
SRAM pins                 slow    hold   +0.029    +0.029    0.2 ps
``lane_step_q``           slow    hold   +0.297    +0.297    0.3 ps
recovery and removal      slow    hold   +0.795    +0.795    0.0 ps
register paths            fast    hold   +0.026    +0.026    0.1 ps
SRAM pins                 fast    hold   -0.015    -0.015    0.1 ps
``lane_step_q``           fast    hold   -0.027    -0.027    0.0 ps
recovery and removal      fast    hold   +0.290    +0.290    0.0 ps
port paths                slow    setup  +0.505    +0.498    7.3 ps
port paths                slow    hold   +0.324    +0.324    6.2 ps
port paths                fast    setup  +2.785    +2.817    31.7 ps
port paths                fast    hold   +0.088    +0.084    26.3 ps
========================  ======  =====  ========  ========  ===================

Slacks are in ns, each the worst of its group, and the last column gives the
largest difference at one endpoint. Endpoints with more than 1 ns of slack in
both timings are left out, which leaves no register path at the fast corner's
setup (sign-off's worst there is +4.075 ns).

Register and SRAM paths agree within 0.3 ps. Port paths differ by up to
32 ps because the flow's SDC names one reference register for the port
budgets (``g_lane[0].u_lane.newest[31]``), while sign-off picks the register
nearest the mean arrival at each corner. Paths from ``scan_en``,
``scan_mode`` and ``rst_n`` exist only in the flow's SDC, which leaves those
ports free, and are left out of the table.

Result
------

In the route step, the hook reported:

.. code-block:: text

   ECO before: slow setup wns -0.696 tns -19.444, hold wns 0.029 tns 0.000
   ECO before: fast setup wns 2.817 tns 0.000, hold wns -0.027 tns -0.071
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   ECO: 0 endpoints padded with sg13g2_dlygate4sd1_1
   ECO: 44 nets to route again
   ECO after: slow setup wns -0.696 tns -19.456, hold wns 0.244 tns 0.000
   ECO after: fast setup wns 2.817 tns 0.000, hold wns 0.026 tns 0.000

The incremental detailed route ended with no violation (5 min 28 s). Sign-off
on the final database (``signoff run --only slack`` with a copy of the
configuration in build/):

.. code-block:: text

   fail pending/hold/*: nothing fails under the pending row acc:slack:hold/*: remove the row
   fail setup/func/slow_1p08V_125C: -0.69627 ns (at least 0), ... 81 of 8071 endpoints miss, by 19.46 ns in all
   figures: period_ns=7.518 setup_slack_ns=-0.69627 hold_slack_ns=0.026213

============================  ================  ================  ================
figure (func, ns)             sign-off before   ECO after         sign-off after
============================  ================  ================  ================
hold, slow / typ / fast       +0.029 / +0.091   +0.244 / n/a      +0.244 / +0.115
                              / -0.027          / +0.026          / +0.026
setup, slow                   -0.696, 80 ends   -0.696            -0.696, 81 ends
setup TNS, slow               -19.44            -19.46            -19.46
setup, fast                   +2.785            +2.817            +2.785
============================  ================  ================  ================

Scan shift mode reads the same hold (+0.026 ns at the fast corner). The hook
times only the slow and fast corners. The pending row for hold was removed.

Not done or not checked
-----------------------

- Setup is unchanged in WNS, but the rerouted nets cost up to 10 ps on lane 1's
  product paths, and ``g_lane[1].u_lane.update_word[49]`` went from +0.004 to
  -0.002 ns (81 endpoints miss, one more than before).
- ``repair_timing`` reached the 0.05 ns margin on global-route estimates of
  its new nets, and the routed result reads +0.026 ns. A second repair pass on
  the new extraction was not tried.
- The fallback with delay cells did not act in this run, so it is untested.
- An own driver that loaded the router's database and ran only the hook was
  tried first. Its incremental ``detailed_route`` rerouted 194 nets, mostly
  clock trunks (``_090826_`` from 379 to 166 um), and moved hold by up to
  0.37 ns, so the run was repeated in the route step itself. The cause was
  not found.
- Slew and capacitance repair on the extraction (``repair_design``) was not
  tried, so the 12 slew misses and the SRAM ``A_DOUT`` load stand.
- Not run on this build: GDS, DRC, LVS, ``signoff run`` beyond ``slack``, the
  own checks and ``make signoff``. The ECO's failure on an ``ECO_CAP_SCALE``
  without a fast corner was seen once (``Error: ECO_CAP_SCALE has no scale
  for corner fast``, exit 1).
