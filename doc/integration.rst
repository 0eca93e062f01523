Quesnel-ACC integration notes
=============================

The block ``acc`` is delivered as a hard macro of 1888.11 by 1258.74 um with
its GDS, LEF, Liberty views, netlists, parasitics and constraints by mode. The
tuner chip carries two of them, one per diversity antenna.

Placement of the two blocks
---------------------------

Place the two blocks one above the other at the same x origin, the lower one
in R0 and the upper one mirrored about the x axis (MX, ``FS`` in DEF). Their
north edges then face each other, so the ring and scan pins of both blocks
meet in the channel between them, while both blocks take their inputs on the
west edge from the decimator and drive their outputs on the east edge towards
the diversity combiner. The TopMetal1 supply stripes of both blocks then line
up, and one set of horizontal TopMetal2 straps can feed both. The abstract
allows both mirrorings (``SYMMETRY X Y``).

=============  ==================  ===========  ===================
orientation    ``in_*``, ``clk``,  ``out_*``    ``ring_*``,
               ``rst_n``                        ``scan_*``
=============  ==================  ===========  ===================
R0 (N)         west                east         north
MX (FS)        west                east         south
MY (FN)        east                west         north
R180 (S)       east                west         south
=============  ==================  ===========  ===================

Mirroring also reverses the order of the pins along the edges it flips. With
MY or R180 the ``VDD`` and ``VSS`` stripes trade places against the chip's
straps.

Ports by edge
-------------

Positions are for R0, in um along the edge, from the abstract. Signal pins
are on Metal3 on the west and east edges and on Metal2 on the north edge. The
clock ports are on the clock trunk layers, so that the chip's clock reaches
the block's trunk without lower metal: ``clk`` is on Metal5 on the west edge
and ``ring_clk`` on Metal4 on the north edge. Connect each from the same layer,
or drop to it with a via outside the block. In the mirrored block (MX) the
positions along the west edge become 1258.74 um minus the R0 value, the pin
layers stay the same, and ``ring_clk`` faces south.

.. list-table::
   :header-rows: 1
   :widths: 8 30 18 10 34

   * - edge
     - ports
     - position
     - clock
     - budget outside the block
   * - west
     - ``in_i``, ``in_q``, ``in_valid``
     - y 938.7 to 1089.1
     - ``clk``
     - arrive 3.0 ns after the clock edge
   * - west
     - ``clk`` (Metal5), ``rst_n``
     - y 813.5 and 792.5
     -
     -
   * - east
     - ``out_i``, ``out_q``, ``out_valid``, ``out_upper``, ``out_lower``
     - y 792.5 to 1027.7
     - ``clk``
     - needed 3.4 ns before the next edge
   * - north
     - ``ring_clk`` (Metal4), ``ring_rst_n``, ``ring_shift``,
       ``ring_update``, ``ring_capture``, ``ring_di``, ``ring_do``
     - x 835.7 to 999.8
     - ``ring_clk``
     - 20 ns each way
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - x 801.1 to 1084.3
     - see Scan
     - 16 ns each way in scan shift, with ``scan_en`` and ``scan_mode`` held
       at 0 in functional use

The budgets count from the mean clock arrival at the block's registers, and
they are the ones the block was signed off against. Every input is driven by
an ``sg13g2_buf_4`` or stronger, and every output sees 20 fF at most. The
hold budget is zero on every port.

The decimator must leave at least 124 ``clk`` cycles between samples to avoid
holds, and never more than one sample in a pass to avoid an overrun. It may
send a sample in any cycle after the core leaves reset, and the block holds it
until its memory clear ends.

Clocks
------

=============  ========  ==============================================================
clock          period    requirement
=============  ========  ==============================================================
``clk``        7.518 ns  free-running while the block is out of reset and during a ring
                         reset
``ring_clk``   50 ns     asynchronous to ``clk``, and may stop while the ring is idle
                         (see Resets and the ring controller)
scan shift     40 ns     both clock ports, with ``scan_en`` and ``scan_mode`` at 1
=============  ========  ==============================================================

Both clock ports are driven like any other port (``sg13g2_buf_4``, 20 fF).

The clock tree inside the block is long, because the root clock gates sit in a
hub at the centre of the die. The Liberty views give its insertion delay as
the clock tree path of each clock pin, and the chip's tree must balance the
block's ``clk`` pin against the decimator and demodulator registers with
these values. The figures below come from the committed views in views/,
written from the build of run ``reference-1`` (commit c906667, the same as
run ``release-17``'s) without the SDC's driving cells, one corner a session,
over the views' input transitions.

The views carry none of the grade's derates, although they were written with
them loaded. ``make handoff-derates`` (scripts/handoff_derates.tcl) times one
arc of each kind in the model's own session on the build of run
``release-17``, once with the grade's derates and once without, and every arc
equals the timing without them at both corners: the setup and hold
constraints of ``in_valid`` and both clock tree paths of ``clk`` to the
model's five decimals, the ``clk`` to ``out_valid`` and the ``scan_mode`` to
``scan_out[7]`` tables within 0.2 ps at every load checked (excerpt in
runs/release/liberty_derates.txt). The chip must therefore derate the ``acc``
cell again:

* its delay arcs (clock to output, combinational) and its clock tree paths
  with ``set_timing_derate -cell_delay`` late 1.134 and early 0.95 on the
  ``acc`` instances. That gives the block's own derated figures closely: the
  slow ``clk`` tree 2.226 ns becomes 2.524 against the block's 2.513 with
  derates (late 1.134 also covers the block's nets, which the grade derates by
  1.05 only), the earliest 1.557 becomes 1.479 against 1.479 (run
  ``release-17``).
* its setup and hold constraints, which are timing checks that a cell-delay
  derate does not reach and that no single factor fits. With the grade's
  derates the ``in_valid`` constraints are larger by 0.20 to 0.22 ns (setup)
  and 0.31 ns (hold) at the slow corner and by 0.08 to 0.09 ns (setup) and
  0.13 ns (hold) at the fast corner. Add these as margin to the chip's paths into the
  block, or time those paths against the port budgets of the hand-off
  constraints (below), which sign-off met with the derates.

==============  ==========  ==================  ==================
pin             corner      clock tree min      clock tree max
==============  ==========  ==================  ==================
``clk``         slow        1.56 to 1.58 ns     2.21 to 2.23 ns
``clk``         fast        0.69 to 0.70 ns     0.97 ns
``ring_clk``    slow        0.82 to 0.84 ns     0.99 ns
``ring_clk``    fast        0.37 to 0.38 ns     0.42 to 0.43 ns
==============  ==========  ==================  ==================

Because of this latency an input must be held after the clock edge at the pin.
In the same views ``in_valid`` needs 0.32 to 0.57 ns setup and 0.67 to 0.69 ns
hold at the slow corner and 0.05 to 0.12 ns setup and 0.33 to 0.35 ns hold
at the fast corner. ``out_valid`` follows ``clk`` by 2.78 to 4.08 ns at the
slow corner and by 1.17 to 1.71 ns at the fast corner, over loads of 1 to
300 fF.

Resets and the ring controller
------------------------------

``rst_n`` may be asserted at any time and released at any time, because the
block synchronizes the release. The specification sets no minimum width for
it. The testbench applies it for whole ``clk`` cycles only, so keep it low for
at least one ``clk`` period.

The ring controller on the chip owns ``ring_clk`` and the ring inputs. It
must do the following:

* Launch ``ring_shift``, ``ring_update``, ``ring_capture`` and ``ring_di`` on
  the rising edge of ``ring_clk``, valid 20 ns or less after it, and sample
  ``ring_do`` on the next rising edge.
* Release ``ring_rst_n`` on ``ring_clk`` like every other ring input, 20 ns
  or less after a rising edge.
* Hold ``ring_rst_n`` low for at least two ``ring_clk`` periods (100 ns) while
  ``clk`` runs, so that the core-side settings copy returns to its defaults.
* Keep ``ring_clk`` running for three more cycles after every update, and for
  four more once ``clk`` runs again after an update made while ``clk`` was
  stopped (see the Quesnel-ACC interface, Settings transfer).

The two resets are independent. A core reset keeps the settings, and a ring
reset keeps the core running. Each block is a 48-bit segment of the ring, so
the chip can chain the two blocks from ``ring_do`` to ``ring_di``.

Scan and test modes
-------------------

The block has eight scan chains: ``scan_in[0..6]`` to ``scan_out[0..6]`` on
``clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``ring_clk``. In run
``release-1`` chains 0 to 6 held 597 or 598 flops and chain 7 held 123. The
chains are stitched by location after placement, so their lengths follow the
layout, and the flow writes them to ``scan_chains.csv`` in its reports folder
with each chain's first and last flop.

==============  ===========  =============  ==========================================
mode            ``scan_en``  ``scan_mode``  clocks
==============  ===========  =============  ==========================================
functional      0            0              functional periods (see Clocks)
scan shift      1            1              both at the scan shift period, driven in
                                            phase
==============  ===========  =============  ==========================================

With ``scan_mode`` high the reset synchronizer is bypassed, so ``rst_n`` acts
directly, and ``scan_en`` opens every clock gate. In functional mode every
``scan_out`` is held low by ``scan_mode``, and the scan inputs are timed like
the data inputs of their domain (see Ports by edge).
The scan shift constraints bound the ring-to-core crossings by one period and
do not check their hold, because every flop then takes its scan input. No
capture-mode constraints are delivered.

Power and layers
----------------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. Its supply pins are 24 ``VDD`` and 25 ``VSS`` stripes on TopMetal1,
5 um wide on a 75.6 um pitch and running from y 7.34 to 1251.4. They
alternate 37.8 um apart. Feed every stripe from the chip's TopMetal2
straps. The abstract obstructs the whole outline on Metal1 to Metal5 and
TopMetal1 beside the stripes, and it leaves TopMetal2 free, so the chip may
route TopMetal2 over the block.

The static IR-drop limit of 2% per rail covers the chip and the block
together, because their drops add. Sign-off measured 0.061% on ``VDD`` and
0.077% on ``VSS`` inside the block (run ``release-1``), with ideal supplies at
every TopMetal1 pin. The chip's grid may therefore drop at most 1.92% (20.8 mV
at 1.08 V) from its supply to the block's stripes. If some stripes are left
unfed, the block's own share grows and must be measured again. The workload
run of ``release-1`` drew 49.74 mW at the typical corner.

Latency for the diversity combiner
----------------------------------

The output that ``out_valid`` carries in pass *p* is ``x(p - 32) - y(p)``,
so every sample reaches the output exactly 33 samples after it entered, in
every mode (Quesnel-ACC specification, Main sizes). ``out_valid`` is
sampled high 124 ``clk`` cycles after the edge at which its pass started. The
combiner can rely on both blocks keeping this latency. Both blocks also keep
the same cycle timing when they get the same samples and their ``rst_n`` is
released in the same ``clk`` cycle. Otherwise their synchronizers can leave
reset one cycle apart, and a sample held during the memory clear then starts
one cycle apart in the two blocks. Each later sample starts its pass at its
``in_valid`` edge in both blocks.

Hand-off views
--------------

``make handoff`` writes the views of the final database into
``build/handoff`` and reads each of them back. The recipes run on a finished
build, so ``make handoff-views`` and ``make handoff-check`` can be run alone.

==================================  =========================================================
file                                contents
==================================  =========================================================
``acc.gds``                         layout with the SRAMs' GDS merged
``acc.lef``                         abstract with pins on their edges, obstructions and
                                    supply pins on TopMetal1
``acc_slow.lib``, ``acc_fast.lib``  timing models, each written in a session with only its
                                    corner loaded and with supplies as ``pg_pin`` groups
``acc.v``                           netlist with scan chains and clock tree
``acc_pg.v``                        the same netlist with supply pins, for the chip's LVS
``acc_slow.spef``,                  parasitics, extracted once for each corner
``acc_fast.spef``
``constraints/``                    ``acc_func_slow.sdc``, ``acc_func_fast.sdc``,
                                    ``acc_scan_shift_slow.sdc``, ``acc_scan_shift_fast.sdc``:
                                    plain SDC per mode and corner, sourcing nothing
==================================  =========================================================

The read-back links the netlist on the kit's views, reads the abstract and
both timing models, and fails when a port lacks a pin in the abstract or in
either model, when a direction differs, when a pin is off its edge, or when
the fast model's ``clk`` to ``out_valid`` delay is not below the slow one's.
It then reads both SPEF files onto the netlist. The constraints are read back
by ``make handoff-sdc-check`` (below). The GDS is read in KLayout and its top cell and extent
are held to the abstract's name and ``SIZE``. ``make handoff-bad`` drops
``ring_do`` from the abstract (or, with ``HANDOFF_SPOIL=size``, widens it) and
must fail.

The timing models use the flow's constraints, in which the scan ports are
timed like data, so every port has arcs. They are written without the SDC's
driving cells, because ``write_timing_model`` would add the clock port's
driver to every arc, so your own drivers at the chip level give the input
transitions. Each corner's model is written in an OpenROAD session that loads
only that corner's Liberty. The netlists keep the antenna diodes
and leave out only cells without signal pins (fillers).

The project's constraints take their port budgets from the sign-off tool's
helper (``/opt/signoff/sdc.tcl``), which counts them from the register clock
pin nearest the mean clock arrival of the layout, and that register differs
between the corners. ``make handoff-sdc`` (scripts/handoff_sdc.tcl, called by
``handoff-copy``) therefore reads the final layout, the corner's hand-off SPEF
and the mode's SDC as sign-off's timing session of that corner does, and
writes what the timer then holds with ``write_sdc``: one file per mode and
corner, with every clock, uncertainty, derate, port delay (``-reference_pin``
on that register's clock pin), driver, load, case analysis, exception and
limit as a plain SDC command and the units named by ``set_units``. Read each
with ``acc.v`` and the SPEF of its corner, with the timer's defaults for
recovery, removal, gated-clock checks and clock reconvergence pessimism
(all on, as sign-off times). The reference register of each file is named in
its header and in runs/release/handoff_sdc.txt.

``make handoff-sdc-check`` (scripts/handoff_sdc_check.tcl, part of
``handoff-check``) reads them back in OpenSTA through scripts/hidden_sta.sh,
which covers ``/opt/signoff`` with an empty file system in a mount namespace of
its own; there the project's ``constraints/acc_func.sdc`` fails on the missing
helper, as it must. Each hand-off file must be plain SDC (it is evaluated in a
safe interpreter that knows only SDC commands), read without a warning, and
give every port's setup and hold slack (the worst path from an input or to an
output) and every endpoint's slack equal, to the 1 fs of the six decimals that
sign-off's ``sta.tsv`` prints, to those of the session that wrote it with the
project's constraints and, when sign-off's report records the same final
database, to sign-off's own ``timing/MODE/CORNER/sta.tsv``. The sessions run
on one thread, as sign-off's do: on two, one endpoint slack of 26,614 came out
1 fs apart.

Note that a session that reads the hand-off files can report a slightly
larger worst slack at a few endpoints than sign-off does. On run
``release-14``, at six ``scan_shift`` endpoints at the fast corner, the timer
kept a path 35 fs better as the worst, while the path that sign-off reports,
timed in the same session, had sign-off's slack exactly. Where an endpoint
differs, the read-back therefore times the other session's worst path, from
the same start point, and accepts the endpoint only when that path has
exactly the other session's slack. It examines at most 20 such endpoints,
and more differences fail. Every port slack must still be equal. The
excerpt in runs/release/handoff_sdc.txt lists what the check found on run
``release-17``: every endpoint slack equal at both modes and corners (on run
``reference-2`` of the same layout, nine such endpoints, 10 fs apart).

``make handoff-sdc-bad`` moves the slow functional ``in_valid`` setup budget
from 3.0 to 2.9 ns (with ``HANDOFF_SDC_SPOIL=source`` it adds a line that
sources the helper) and must fail.

The SPEF files come from the flow's OpenRCX extraction with the platform's
rules. Sign-off extracts the same values and scales every capacitance by 1.12
for the slow corner and by 0.88 for the fast one, and the hand-off files carry
that scale in their ``*C_UNIT`` line, so each times its corner as sign-off
does. On the database of run ``signoff-5`` the flow's nominal SPEF and
sign-off's differed only in that line (run ``eco-2``).

Spare cells and metal-only fixes
--------------------------------

The base layers of ``acc`` hold 47 clusters of spare cells (658 gates and
flops, 188 tie cells), spread over the whole standard-cell area with extra
clusters beside the ring, the crossing, the sequencer, the NLMS unit's step
registers, the detectors and the output registers. Every spare input is tied
low by a tie cell and every output is open, so the spares draw leakage only,
and that leakage is part of the block's power figures. They are in the
netlist and the GDS like any other cell, and the abstract does not change
for them.

A functional fix of the block after the chip's base layers are frozen is made
in Metal1 to Metal5 and their vias alone, by the block's metal-only ECO stage
(Quesnel-ACC specification, Metal-only ECO). Such a fix changes the block's
GDS, netlist and SPEF, and may change its Liberty views. It never changes the
abstract's size, pins or obstructions, or any base layer. The block's own
sign-off of the fix compares the new layout with the released one and proves
the new netlist against the changed RTL.
