Quesnel-ACC verification
========================

The reference model writes a stimulus file and an expected-output file for
each bench run into ``tests/cases/``, and the self-checking testbench
``tb/acc_tb.sv`` drives the stimulus and compares every output sample, flag
and ``out_valid`` cycle with the expected file. It also reads back the ring
and compares the frame with the model's value.

Time base
---------

The testbench counts rising edges of ``clk``. Edge *n* is at ``n x T`` ns,
where ``T`` is the ``+period_ns`` plusarg (7.518 ns by default), so the first
edge is edge 1. ``ring_clk`` rises at ``25 + 50 m`` ns for m = 0, 1, ... and
falls 25 ns later, except while it is stopped. The testbench changes core
inputs 1 ns after a ``clk`` edge and ring inputs 10 ns after a ``ring_clk``
edge.

Stimulus file
-------------

``NAME.evt`` holds one event per line as 24 hex digits (96 bits), sorted by
cycle, for ``$readmemh``:

=========  ========  ============================================================
bits       field     meaning
=========  ========  ============================================================
95:88      opcode    event kind
87:56      cycle     ``clk`` edge number
55:0       argument  depends on the opcode
=========  ========  ============================================================

======  ==============  =========================================================================
opcode  event           what the testbench does
======  ==============  =========================================================================
0x01    sample          ``in_valid`` high with ``in_i`` = arg[31:16] and ``in_q`` = arg[15:0],
                        sampled at edge ``cycle``, and low again after it
0x02    core reset      ``rst_n`` low 2 ns after edge ``cycle``, high again 2 ns after edge
                        ``cycle + arg[15:0]``
0x03    ring reset      ``ring_rst_n`` low 2 ns after edge ``cycle``, high again 10 ns after the
                        ``ring_clk`` edge that is arg[15:0] ring edges after the first one
                        following the assertion
0x04    ring write      ``ring_shift`` high with bit i of arg[47:0] on ``ring_di`` for edge
                        m0 + 1 + i (i = 0 .. 47), then ``ring_update`` alone for edge m0 + 49,
                        where m0 is the first ``ring_clk`` edge after edge ``cycle``
0x05    ring read       ``ring_capture`` alone for edge m0 + 1, then ``ring_shift`` with
                        ``ring_di`` = 0 for edges m0 + 2 to m0 + 48, with m0 as above, and
                        ``ring_do`` (bit i of the frame just before edge m0 + 2 + i) must
                        equal bit i of arg[47:0] where the mask is 1
0x06    ring mask       mask for the next ring read (arg[47:0], 1 = compare)
0x07    ring stop       ``ring_clk`` stays low from its first falling edge after edge ``cycle``
0x08    ring start      ``ring_clk`` resumes with the first rising edge of its grid after edge
                        ``cycle``
0x09    ring update     ``ring_shift`` high with ``ring_di`` = arg[16] for edges m0 + 1 to m0 + n,
                        where n = arg[7:0] (0 to 47), then ``ring_update`` alone for edge
                        m0 + n + 1, with m0 as above, which sends a second update while the
                        transfer of an earlier one is still outstanding
0xFF    end             the run ends at edge ``cycle``, and every expected output must have
                        been seen
======  ==============  =========================================================================

The testbench starts every run with ``rst_n`` and ``ring_rst_n`` low, and a case
begins with a core reset and a ring reset event at cycle 1. ``scan_en``,
``scan_mode`` and ``scan_in`` stay at 0.

Expected file
-------------

``NAME.exp`` holds one output per line as 20 hex digits (80 bits):

=========  =============================================
bits       field
=========  =============================================
79:48      ``clk`` edge at which ``out_valid`` is high
47:34      zero
33         ``out_upper``
32         ``out_lower``
31:16      ``out_i``
15:0       ``out_q``
=========  =============================================

The model gives settings changes effect from the first pass that the
Quesnel-ACC interface (Settings transfer) guarantees, and it places ring
writes, ring resets and reads so that no pass starts within 30 cycles after
such an edge. It masks a status bit in a ring read if its value changed at
any pass end in the 60 ``clk`` cycles plus four ``ring_clk`` periods before
the capture.

Runs
----

=====================  ======================================================================
run                    what it shows
=====================  ======================================================================
workload               both neighbours over a wanted station, printing ``FIGURE sample_cycles``
                       and ``FIGURE latency_samples`` and giving the activity for power
idle                   no neighbour, so the lanes never run and the output is the delayed input
one_side               the upper neighbour alone, then neither, then the lower neighbour alone,
                       with only one side on at a time and the upper one off in the gap
appear_vanish          a neighbour appears, the lanes start, it vanishes and the lanes stop, then
                       after a core reset each, a lower neighbour of 1,700 beside an upper one of
                       20,000 over a wanted station of 1,000 and of 300, and both appearing
                       together over a wanted station of 1,000 (the weak-side figures that the
                       side reference misses, which the case generator prints as listed misses)
freq_offset            neighbours 5 kHz and -3 kHz off their nominal offsets, and from sample 500
                       a lower neighbour of 20,000 and an upper one of 3,000 over a wanted
                       station of 1,000, so that the floor of ``ref_s`` decides the
                       upper side's reference, with ``det_off`` written above ``det_on`` (40
                       against 8) just before, so a hold at ``det_off`` would drop the upper
                       side, then the upper neighbour fades to 700, under the hold
                       threshold that the floor sets, and the upper side drops
ring_access            settings written mid-traffic, a side disabled, status and settings read,
                       an update sent while the previous transfer is outstanding
core_reset             a core reset mid-traffic, a sample in the first accepted cycle after it
ring_reset             a ring reset mid-traffic, a write in the first ``ring_clk`` cycle after it,
                       a ring reset held over a pass end with the first status read after it
core_reset_ring_stop   a core reset with ``ring_clk`` stopped, with the settings kept and read
                       afterwards
overrun                samples 124 and 128 cycles apart, then closer, with ``overrun`` read
full_scale             full-scale input on both rails with both neighbours
strong_wanted          no neighbour under a wanted station stepped from 8,000 to 16,000,
                       24,000 and 32,767, where neither side turns on, the lanes never run
                       and the output is the delayed input (the absolute thresholds alone turn the
                       upper side on at output 16), then an upper neighbour as strong as the
                       wanted station, both on single tones at 75 kHz deviation, where the
                       lower side never turns on, then after a core reset each, a wanted
                       station of 16,000 on a 100 Hz tone with a neighbour of 24,000 and of
                       25,000 on a 700 Hz tone (phases of the detector check's seed 23000),
                       above it and, conjugated, below it, where the other side never turns
                       on
freq_limit             unmodulated neighbours 100 kHz off their nominal offsets with
                       ``loop_gain`` 0, so the frequency loop of each side reaches its
                       correction limit (+2^19 - 1 for the upper side in pass 5,542, -2^19 for
                       the lower side in pass 5,485) and holds it to the end of the run; only
                       the root-gate testbench runs it (see below)
=====================  ======================================================================

A correction that wraps instead of holding its limit moves the NCO by 57 kHz
at once, and the outputs differ from the model's from output 5,487, two passes
after the lower side reaches its limit. With the overflow term of the correction
register removed from ``acc_side_tracker`` in a copy of the RTL, ``signoff
run --only coverage`` fails in that run (development run of this commit)::

    acc_tb: ERROR at edge 800511: output 5487: expected edge 800511 upper 1 lower 1 i 0x060c q 0x0bea, seen edge 800511 upper 1 lower 1 i 0x0667 q 0x0b19

A steady neighbour 110 kHz off, close to where the side no longer turns on
in this run, adds about 123 to the correction per pass, so a run needs more
than 4,000 passes to reach the limit. ``make_cases.py`` stops if either side misses its limit
100 passes before the end.

The third beat pair of the detector check (seed 35015, neighbour of 24,000)
turned a side on with release 1.4's rule only at pass 7,972, about 1.16
million ``clk`` cycles into its run, so it runs in the detector check and not
in the bench, whose runs must stay short.

``model/make_cases.py`` stops when a run misses what it must show, except for
the three weak-side segments of ``appear_vanish``: the side reference does
not reach them (the specification, Detector thresholds), so the generator
prints each as ``MISS (listed)`` with its figure (lower side on in 0 of 1,000
passes from pass 200 for both wanted levels, and the appearing pair after 34
samples). The bench still compares every output of these segments with the
model.

The workload starts with 40 samples without neighbours in which only sample 0
is non-zero. The testbench finds the output that carries sample 0 and prints
the number of ``in_valid`` pulses from sample 0 up to the ``out_valid`` that
carries it, inclusive, as ``latency_samples``. ``sample_cycles`` is the
largest count of cycles from a sample's ``in_valid`` to its ``out_valid``
over the samples that were not held.

Root clock gates
----------------

A second testbench, ``tb/acc_gate_tb.sv``, runs the testbench above as an
instance and counts the rising edges of the five root-gated clocks. It fails
the run at the first edge that the gate table of the Quesnel-ACC specification
(Clocks and gating) does not allow. For a pass that starts at ``clk`` edge
*n*, these are the edges at which a gated clock may rise:

=========  ======================================================================
gate       allowed edges
=========  ======================================================================
lane 0, 1  *n* + 1 to *n* + 124 if the lanes run in the pass
front end  *n* + 1 to *n* + 21, and *n* + 22 to *n* + 110 if a side is evaluated
           in the pass
NLMS unit  *n* + 1 to *n* + 17 and *n* + 114 to *n* + 124
crossing   *n* + 124 (status load), while ``ring_rst_n`` is low and four ``clk``
           periods after, and for five ``ring_clk`` periods plus eight ``clk``
           periods after a ``ring_update`` edge
=========  ======================================================================

Every core gate may also rise during a core reset, in the two ``clk`` edges
after ``rst_n`` falls, and in the memory clear. The testbench takes the run
state of a pass from the expected file. The lanes run in pass *p* when
``out_upper`` or ``out_lower`` is set in the expected output of *p* or of one
of the 96 passes before it, counting only passes after the last core reset. It
numbers the passes from the last core reset, and takes a side as evaluated in
pass *p* when *p* is a multiple of 4 or ``out_upper`` or ``out_lower`` is set
in the expected output of *p*, which carries the present flags of pass
*p - 1* (Quesnel-ACC specification, Evaluated passes). A pass that a core reset
cuts short has no expected output, so its lane edges, and its front-end edges
after *n* + 21 unless *p* is a multiple of 4, are not judged (one pass in
``core_reset``). Each run prints the number of passes in which no side is
evaluated (225 of 300 in ``idle``). The crossing windows are bounds,
so a crossing gate that stays open a few cycles too long near a ring access
is not seen.

The design's own testbench must not reach inside the design, so this one
binds a counter into every ``sg13g2_slgcp_1`` and picks the root gates by
instance name. It is an ``[[extra_bench]]`` of the sign-off configuration
with the runs ``idle``, ``appear_vanish``, ``ring_access``, ``core_reset``,
``ring_reset`` and ``freq_limit``, so it counts for mutants and coverage but
not at a release. ``freq_limit`` runs only here, because the gate-level
checks repeat every run of the design's testbench on two netlists from four
starts, and at 831,528 cycles it would take several minutes of each. With the test enable of any one root gate inverted in a
copy of the RTL, every run fails, for the front end with::

    acc_gate_tb: ERROR at edge 136: front end gated clock rose while its gate must be closed (1 edges; pass start 0, pass -1, lanes run -1, evaluated -1)

With the sequencer's front-end gate enable left open to cycle 109 in every
pass (the ``evaluated`` term dropped), or open to cycle 21 in a pass without
an evaluated side, every run of the gate testbench fails in the second pass,
whose pass counter is 1 (development run of this commit, Verilator, runs
``idle``, ``appear_vanish``, ``ring_access``, ``core_reset``, ``ring_reset``,
``one_side`` and ``workload`` on each copy)::

    acc_gate_tb: ERROR at edge 367: front end gated clock rose while its gate must be closed (1 edges; pass start 345, pass 1, lanes run 0, evaluated 0)

The same seven runs pass on the RTL.

Surviving mutants
-----------------

The last mutation run (``signoff run signoff/acc.toml --only mutants``, a
development run of this commit with the gate testbench, not a sign-off run)
catches 29 of 30 mutants over all modules (96.7%) and 19 of 20 in control
logic (95.0%). The design's own testbench alone catches 93.3% and 90.0%,
which is what counts at a release. The draw follows the RTL's text, so the
numbers below are those of the present RTL.

=========  ===============================================  ==========================================
mutant     change                                           status
=========  ===============================================  ==========================================
12         test enable of the front end's root gate         caught by the gate testbench (run
           inverted                                         ``idle``, edge 136, the first edge after
                                                            the memory clear), and at a release it is
                                                            set aside again by the ``[[inserted]]``
                                                            entry, which holds ``scan_en`` at 0
107        ``ring_released`` of the crossing stuck at 0     caught by the gate testbench (run
                                                            ``idle``, edge 30, where the crossing's
                                                            gated clock rises while its gate must be
                                                            closed)
19         constant loaded into lane 1's step register      proved equivalent at the lane's outputs by
           when ``step_valid`` is 0                         ``make formal`` (unbounded, k-induction),
                                                            provided the update operands of a pass
                                                            that clears the step are zero, which is
                                                            tested in every bench run and not proved
109        the lower channel filter's accumulate enable     proved equivalent at the filter's readers
           stuck at 1                                       by ``make formal`` (unbounded, k-induction)
=========  ===============================================  ==========================================

The proof of mutant 19 rests on one condition that is not proved: in a pass
that starts with ``step_valid`` low, the 48 history words that lane 1 reads
as update operands are zero. The condition follows from the 96 zero words
that lane 0 wrote in the last running passes before the stop, but a proof
needs an invariant over the memory contents and the present flags, which was
not written. The restart check (``make -C formal restart-check``) tests the
condition on the RTL in every bench run and in a restart case of its own. It
held in all 30 passes of each lane that clear the step. In each lane only 9 of
them follow a stop, one in ``one_side`` and 8 in the restart case, and the
others follow a reset, after which the clear has zeroed the memory.

Mutant proofs
-------------

You run ``make formal`` outside CI. For mutant 109 it proves a miter of the original
``acc_channel_filter`` and a copy with the mutant applied, which the
``formal`` makefile writes into ``build/formal/`` with ``sed``. SymbiYosys
builds the miter's AIG (``mode prep``), and ABC proves it. Both copies
get the same free data inputs (``rotated_i``, ``rotated_q``, ``tap_word``,
``coefficient``). Their control inputs come from a copy of the front end's
decode, driven by a model of the front-end clock:

* After a reset the filter sees the 128 cycles of the memory clear with pass
  cycle 0, then passes back to back. A pass runs cycles 0 to 109 when a side
  is evaluated and cycles 0 to 20 otherwise, and the front-end gate is closed
  from there to the next pass start, so the filter sees no other edge. The
  gate testbench checks this on the RTL.
* The miter picks the evaluated sides in pass cycle 1 from the pass counter
  and two free present flags, as the front end does. The filter steps of a
  side that is not evaluated are held in pass cycles 22 to 100, and its
  vectoring load does not read the result.
* ``rst_n`` is free at every step, and the first step is in reset
  (``start_in_reset``). Every register then starts at zero, which changes
  nothing because the reset acts in that step.
* The results are compared only where they are read, which is at the filter RAM
  write (pass cycle 20 and the first 31 clear cycles) and at the vectoring load
  (pass cycle 58) of an evaluated side. Nothing else in the front end uses
  them.

Helper assertions state that the operands and products of both copies are
equal, that the sums are zero in the clear, and that the sums are equal from
each preset to the read after it (pass cycles 18 to 20, and 26 to 58 when the
side is evaluated). ABC finds no failure in the first 20 frames from reset
(``bmc3``). It then merges the registers that both copies share
(``&scorr``), which leaves only the sums apart, and proves all assertions
together by 4-step induction (``ind``), so the proof holds for any depth.
Induction succeeds from 3 steps. The target takes 3.1 s to 3.7 s in three
runs on a lightly loaded machine, against ABC's time-out of 600 s. PDR after
the same merge also proved the miter, but it took 226 s to 507 s depending on
small changes of the script before it.
PDR alone, and k-induction at depth 2 to 8 with yices or z3, did not finish
in 10 minutes because of the two multipliers. ``make formal-bad`` drops the start in
reset and must fail. ABC then finds a counterexample in frame 0, while the
induction step alone still holds, so the failure comes from the base case. The proof covers
the filter and its readers as the front end decodes them, not the rest of
the front end. The decode is a copy, so a change of the front-end schedule
must be made in the miter too.

Mutant 19 is proved, under the condition above, on a miter of two copies of
``acc_lane`` with ``INDEX`` 1. One is the original, and in the other the
step clear loads ``16'h1000`` into ``lane_step_q``. The ``formal`` makefile writes the copy
into ``build/formal/`` with ``sed``, and runs Yosys and ABC directly because
the proof needs k-induction, which the SymbiYosys ABC engine does not offer.
The miter drives both copies as the lane clock sees the design:

* After a reset the lane sees the 128 cycles of the memory clear, then
  running passes back to back, because its gate is closed in stopped passes
  and between passes. ``step_valid`` is free at every pass start, so any
  pass may follow a stop. ``rst_n`` is free, and the first step is in reset.
* ``mu_exp``, ``step_i``, ``step_q`` and ``newest_word`` are free in every
  cycle.
* Both copies read the same free word from each memory (``lane_memories.sv``
  replaces the two SRAM wrappers). This is sound because the miter asserts
  that both copies drive their memories alike, and both start with the same
  memory contents, as the original and the mutant do in a simulation.
* In a pass that starts with ``step_valid`` low, the history word is zero in
  even pass cycles 2 to 96, which are the 48 update operands. This is the
  condition above.

The proof has two parts. ``make -C formal lane-update`` asserts that the
memory inputs and the oldest word agree, with helper assertions on the step
copies, the update products and the coefficient registers. ABC merges the
registers that both copies share (``&scorr``), finds no failure in 20 frames
from reset (``bmc3``) and proves the assertion by 4-step induction (``ind``)
in 25 s. PDR after the merge did not finish in 5 minutes.
``make -C formal lane-sums`` then ties the mutant's ``coefficient_new`` and
``coefficient_cross`` to the original's, which the first part shows equal in
every cycle, and PDR proves that the lane sums and the oldest word agree in
1.5 s. ``make -C formal lane`` runs both parts in 45 s (development run of this
commit).

``make -C formal lane-bad`` drops the zero operands and must fail. ABC finds
a counterexample in frame 137, at the first coefficient write of the first
pass after the clear. ``make -C formal restart-check`` builds the testbench on
the RTL with Verilator and binds ``tb/acc_lane_restart_check.sv`` into both
lanes. It runs the 12 runs of the design's testbench and a restart case, which
``formal/make_restart_case.py`` writes from the reference model into
``build/formal/``, and prints each lane's restart passes. The restart case
has 2,700 samples with eleven neighbour bursts. The gaps between them leave
absent stretches of 96 to 204 passes, so the lanes stop 8 times, once for a
single pass (97 absent passes), and the generator fails if that stretch is
lost. The check fails on a non-zero operand, on a run that does not end in
``BENCH PASS``, and when no restart pass follows a stop. It takes 18 s from
a clean build folder. ``make -C formal restart-check-bad`` clears the history
memory to all ones and must fail, which it does in pass cycle 2 of the first
running pass of ``workload``. The check is not part of the ``signoff`` bench,
because that bench also runs on the netlists, where the lane is not a
module. ``make formal-bad`` runs every bad target with ``make -k``.

Own checks
----------

The ``signoff`` command judges the function, logic, layout and timing. The
project's own scripts cover what it does not measure. Each one prints a PASS
or FAIL line and exits non-zero on a miss, and each has a target that feeds it
a bad input, which must fail. You can run them all on the final database with
``make signoff`` after the ``signoff`` run.

====================  =====================================  ============================================
target                what it checks                         bad input (target), which must fail
====================  =====================================  ============================================
``scan-flush``        a pseudo-random pattern shifted        two flops' scan inputs swapped in a copy of
                      through all eight chains of the        the netlist (``scan-flush-bad``)
                      netlist at once, compared at each
                      ``scan_out`` after its chain's length
``four-state``        no control or data output unknown      the reset of the ``out_upper`` register
                      after reset, with four samples sent,   tied off in a copy (``four-state-bad``)
                      in Icarus from an all-unknown start
``idle-power``        standard-cell power of the idle run    the ``one_side`` run taken as the idle
                      against the workload run, after the    run (``idle-power-bad``)
                      memory clear, at most 15%
``gated-share``       flops behind a clock gate, at least    flops moved to the ungated clock in memory
                      90%                                    (``gated-share-bad``)
``utilization``       standard cells without fill and        a spoiled count (``utilization-bad``)
                      decap, plus macros, over the core,
                      53% within 3 points
``clock-report``      every trunk net on Metal4 and Metal5   the rule taken off a trunk and a trunk wire
                      at twice the minimum width, with its   copied onto Metal3 (``clock-report-bad``),
                      rule, nothing below Metal4 but the     a Metal3 wire from a pin stack to one
                      pin stacks, every other net's shape    pitch past its cell
                      at least 0.42 um (twice the minimum    (``clock-report-footprint-bad``), each
                      spacing) from it, and a layer          layer summary row given the figures of the
                      summary equal to the sums of the net   layer above
                      rows                                   (``clock-report-summary-bad``), and a
                                                             signal wire 0.30 um beside a trunk
                                                             (``clock-report-neighbour-bad``)
``clock-branches``    slow-corner insertion delay of each    one flop's clock pin disconnected in memory
                      clock branch on the hand-off           (``clock-branches-bad``)
                      parasitics, flops and SRAM clock pins
                      apart, with a branch and an arrival
                      for every clock pin
``spare-cells``       every spare of the placement listings  one spare moved a site and another's input
                      in the final layout with the same      opened in memory (``spare-cells-bad``)
                      cell, place and orientation, its
                      inputs on spare tie cells and its
                      outputs open, and the largest
                      distance from a row site to each
                      spare cell type
``grade-check``       the grade set-up script's output       a looser early derate (``grade-bad``),
                      equals constraints/grade.tcl, and the  ageing of 5%, under the setup floor of
                      late cell derate is at least 1.134     1.134 (``grade-bad-setup``), and no
                      (setup) and 1.092 on clock cells       ageing, under the hold floor of 1.092
                      (hold)                                 (``grade-bad-hold``)
``check-floorplan``   floorplan, pins, halos, hub, chains    a rotated macro, a cell in a halo, an open
                      and clock-gate test enables (CI)       test enable and a broken chain
                                                             (``check-floorplan-bad``)
``trunk-space``       each trunk shape on Metal4 and Metal5  a signal wire 0.30 um beside a trunk, no
                      at least the trunk rule's 0.42 um      round of rerouting (``trunk-space-bad``)
                      from every other net's shape, corner
                      to corner (a flow stage after the
                      route)
route check (flow)    the router's checker over the whole    a Metal2 short planted between two signal
                      block after each route: no marker      nets with no round of rerouting
                      between nets is left after the         (``route-check-bad``, on
                      rerouting rounds                       ``5_2_route.odb``)
====================  =====================================  ============================================

The CI floorplan check holds the placed design to 49% utilization within
3 points. The tree and timing repair add about 98,000 um2 of cells after
placement (run ``signoff-3``), so 49% at placement ends near the 53% that the
``utilization`` check holds the routed design to.

The routed-clock report allows one kind of wiring below Metal4 on a trunk
net, the via stack of a pin. A stack touches exactly one pin of the net, its
vias stand at one point and land on Metal4, and it has no wire on Metal1 to
Metal3. A patch on those layers may be as long as the shortest legal piece of
wire (minimum area over minimum width, 0.72 um on Metal2 and Metal3). Every via
enclosure and patch must lie inside the outline of the pin's cell, or inside
the pin shape for a port. Any other piece below Metal4 is a problem. The rule
is this strict because the grade keeps the whole trunk on Metal4 and
Metal5, and a stack inside the cell is the least that reaches a Metal1 pin without running any
length on the lower layers. Note that a wider allowance (the pin grown by four
pitches, 1.92 um) lets the router's jogs between the vias of a stack pass,
which added 201 problems on the routed database of run ``signoff-4``.

Below the net table, the report gives a layer summary with the number of
trunk nets, the total length and the widths on each layer, and the number of
trunk nets with wire below Metal4 outside pin stacks. After writing the
report, the script reads the file back, sums the net rows by layer and stops
with an error if the summary differs from those sums. Each row is rounded to
0.01 um, so a layer's total may differ by up to 0.005 um per row and once
more. The net count, the widths and the rule tally must match exactly. Note
that ``clock-report-summary-bad`` also ends with the problems of the routed
database, so its log must show the summary error to count as caught.

The report then measures every trunk net against the wires, vias, patch
rectangles and supply shapes of every other net on Metal4 and Metal5, other
trunks included. A shape closer than 0.42 um is a problem of that trunk. For
each layer the report gives the closest distance and the number of shapes
inside 0.42 um, and a table gives each trunk net's closest other net within
2 um on each layer. Distances are rounded down to 1 nm, so that a written
distance is inside the rule exactly when the measured one is. The script reads
these lines back and stops with an error if the per-layer lines differ from the
table.

``make antenna-strict`` runs a stricter copy of the kit's KLayout antenna deck
on the routed GDS (top cell ``acc``) on one thread. The copy is written into
``build/antenna/`` at every run and is never kept in the repository. The kit's
deck holds a net that reaches diffusion of more than 0.16 um2 to the limit
with a protection diode, even when a driver joins the net only on a higher
metal than the one that gathers the charge. The strict copy holds every net to
the limit without a diode and counts a layer's area only while no diffusion is
joined on that layer or below it. A cumulative metal ratio (rule Ant.b) up to
220 against the limit of 200 may stand, and an item of any other rule fails.
The target also fails if a line that the copy changes is missing from the
kit's deck, if KLayout reports an error or writes no report, or if the report
lacks a rule or holds a value that cannot be parsed. You find the items per
rule and each item's position, ratio and layers in
``build/antenna/strict.rpt``. ``make antenna-strict-bad`` draws a small layout
with a gate whose driver only Metal2 joins, at a Metal1 ratio of 308, and must
fail.

The route check is part of the flow's route step (Quesnel-ACC specification,
Trunk route), not a target of its own: a miss stops the route step. In run
``eco-5`` ``route-check-bad`` planted a short between ``net12842`` and
``_000018_`` on the routed database and stopped with ``1 design-rule markers
left after 0 rounds of rerouting``. Markers within one net are counted and
left to sign-off's routing and DRC checks.

The four-state and scan simulations use the kit's cell models with a 0.1 ns
clock-to-output delay on flops, latches and SRAM read data, and no timing
checks. CI runs both on the placed netlist.
