Reference model
===============

The reference model is a bit-exact Python description of ``acc``. It computes
every pass with the integer arithmetic of the Quesnel-ACC specification, runs
the sequencer edge by edge (input hold, overrun, resets and memory clear), and
follows the ring timing of the testbench (Quesnel-ACC verification, Time base
and Stimulus file). The RTL must match it on every output sample, flag and
``out_valid`` edge, and on every ring read-back frame where the mask is set.
numpy is used only to synthesize the test signals. The datapath is plain
Python integers, so every shift rounds towards minus infinity exactly as the
specification states.

=============================  ===================================================================
file                           contents
=============================  ===================================================================
``model/acc_model.py``         datapath, sequencer and ring timing, run on one stimulus file
``model/make_cases.py``        writes the 13 bench cases into ``tests/cases/``
``model/check_small_step.py``  small NLMS step check
``model/check_detector.py``    side detectors on strong wanted stations and appearing neighbours
``tests/cases/NAME.evt``       stimulus, one 96-bit event per line
``tests/cases/NAME.exp``       expected outputs, one 80-bit line per ``out_valid``
=============================  ===================================================================

Running the model
-----------------

You need Python 3 and numpy. These commands are run from the top of the
repository:

.. code-block:: sh

   python3 model/make_cases.py
   python3 model/acc_model.py tests/cases/workload.evt --exp tests/cases/workload.exp
   python3 model/acc_model.py tests/cases/ring_access.evt --trace > ring_access.trace
   python3 model/check_small_step.py
   python3 model/check_detector.py

``make_cases.py`` builds the runs on four processes (``--jobs``), writes both
files of each run, reads them back and runs the model on them again, and
prints one summary per run. It takes about 5 s. You can name single runs on
the command line. ``--lanes 3`` builds the runs for three lanes, and
``acc_model.py`` then needs the same option. The ring events are placed for a
7.518 ns clock, so if the testbench runs with another ``+period_ns``, you must
regenerate the runs with ``--period-ns``.

``acc_model.py`` checks the ring read values carried in the stimulus file and,
with ``--exp``, the expected file. It prints ``MISMATCH`` lines and exits with
1 on any difference. Every generated file starts with a ``//`` comment line,
which both Verilator and Icarus accept in ``$readmemh``.

Bench runs
----------

The stations are frequency modulated with 75 kHz deviation by three tones
(0.7 to 1.5 kHz, 2.5 to 4.5 kHz and 6 to 11 kHz), sampled at 912 kS/s, plus
Gaussian noise of 8 LSB per rail, then rounded and saturated to 16 bits. The
wanted station is at 0 Hz with amplitude 3,000, the upper neighbour at
+200 kHz with 12,000 and the lower one at -200 kHz with 8,000, unless the
table says otherwise. Samples are 145 or 146 cycles apart (133 MHz over
912 kHz, 145.83 on average), and the first one is at edge 200. Every run
starts with a core reset held for four cycles and a ring reset held for three
ring edges, both at edge 1, and ends 100 cycles after its last output or ring
access.

=====================  =======  ======  ========  ===============================================================
run                    samples  passes  END edge  stimulus
=====================  =======  ======  ========  ===============================================================
workload               1,000    1,000   146,111   sample 0 is the marker (2345, -1234) and samples 1 to 39
                                                  are zero, both neighbours from sample 40
idle                   300      300     44,028    wanted station and noise only
one_side               600      600     87,778    upper neighbour alone in samples 0 to 199, neither in 200 to
                                                  399, lower neighbour alone from 400
appear_vanish          3,550    3,550   517,968   upper neighbour of 10,000 in samples 40 to 199, so the lanes
                                                  run in passes 57 to 354, then three segments, each after a
                                                  core reset of three cycles 134 cycles after the last
                                                  sample: 1,200 samples of a lower neighbour of 1,700 beside
                                                  an upper one of 20,000 over a wanted station of 1,000, the
                                                  same over 300, and 700 samples over a wanted station of
                                                  1,000 with both neighbours (20,000 and 3,000) from
                                                  sample 402 of the segment
freq_offset            850      850     124,236   neighbours at +205 kHz and -203 kHz, and from sample 500 the
                                                  lower one at 20,000, the upper one at 3,000 and the wanted
                                                  station at 1,000, with a write of ``det_on`` 8 and
                                                  ``det_off`` 40 near sample 460 and a read near sample 650,
                                                  then from sample 700 the upper one at 700
ring_access            500      500     73,194    write of ``mu_mant`` 200, ``mu_exp`` 2, ``det_on`` 12,
                                                  ``det_off`` 6 and ``loop_gain`` 1, then the same with the
                                                  lower side disabled, a write followed by a
                                                  ring update while its transfer is outstanding,
                                                  and four reads
core_reset             450      449     65,822    write of ``mu_mant`` 96 and ``mu_exp`` 2, a core reset of
                                                  three cycles 60 cycles into the pass of sample 199, sample
                                                  200 in the first accepted edge, and three reads
ring_reset             450      450     65,903    write with the lower side disabled, a ring reset of two ring
                                                  edges near sample 220, a write with the upper side disabled
                                                  whose first shift is in the first ring cycle after the
                                                  release, a ring reset held over one pass end,
                                                  and four reads
core_reset_ring_stop   450      449     65,903    write with the lower side disabled, ``ring_clk`` stopped near
                                                  sample 180, a core reset of six cycles 50 cycles after
                                                  sample 200, ``ring_clk`` restarted near sample 240, and reads
                                                  20 cycles after the restart and at sample 400
overrun                400      392     56,670    from sample 101, ten spacings of 124, ten of 128, six pairs of
                                                  60 and 30, then 10 and 114 twice, so 16 passes start from
                                                  the hold register and 8 samples are replaced, and three reads
full_scale             300      300     44,028    neighbours of 40,000 and 30,000 drive the rails (243 rail
                                                  values), samples 150 to 153 are the four corners, both sides
                                                  are disabled until sample 80 with ``mu_mant`` 255 and
                                                  ``mu_exp`` 0 so that ``e`` and ``s`` saturate, and one read
strong_wanted          3,320    3,320   484,420   no neighbour, the wanted station at 8,000, 16,000, 24,000 and
                                                  32,767 for 100 samples each, then at 16,000 on a 1 kHz tone
                                                  at 75 kHz deviation with its phase continuous, and an upper
                                                  neighbour of 16,000 on a 700 Hz tone from sample 400, then
                                                  four segments of 480 samples, each after a core reset: a
                                                  wanted station of 16,000 on a 100 Hz tone with a neighbour
                                                  of 24,000 and of 25,000 on a 700 Hz tone, above it and,
                                                  conjugated, below it
freq_limit             5,700    5,700   831,528   unmodulated neighbours of 14,000 at +300 kHz and -300 kHz,
                                                  100 kHz off their nominal offsets, with a write of
                                                  ``loop_gain`` 0 near sample 20 and a read near sample 5,640
=====================  =======  ======  ========  ===============================================================

The twelve runs of the design's testbench are 1,776,061 cycles and 563 kB
together, and ``freq_limit``, which only the root-gate testbench runs, adds
831,528 cycles and 262 kB. No run saturates a coefficient. The rotated and
filtered samples never saturate, because a rotated sample is at most 23,171 in
magnitude and the absolute sum of the channel-filter coefficients is 1.35.

Ring events and status
----------------------

A pass uses the settings of the last ring update or ring reset assertion that
lies before its start edge by at least the distance that Quesnel-ACC interface
(Settings transfer) gives for an update. ``make_cases.py`` places every ring write and ring reset so that
no pass starts too soon after it (Quesnel-ACC verification, Expected file),
keeps ring accesses apart, and keeps every ring event at least 2 ns
away from the ``clk`` and ``ring_clk`` edges that decide its timing. It stops
with an assertion if a rule is broken.

The status in a read-back frame is the one loaded at the last pass end before
the capture edge. ``upper_present`` and ``lower_present`` are the present
flags that the last pass computed (the ones that made ``r(p+1)``),
``lanes_running`` is the run state of that pass, and ``overrun`` is set by
every replacement at an earlier edge since the last core reset. Bits 31:0 and
47:36 are always compared. A status bit is masked and written as 0 when any
of these holds:

* No pass has ended since the last core reset or ring reset.
* ``ring_clk`` was stopped at any time in the four ring periods before the
  capture edge.
* A ``ring_clk`` stop or start, a ring reset or a core reset lies within 300
  ``clk`` cycles plus eight ring periods before the capture edge. This is
  wider than the window in Quesnel-ACC verification (Expected file), because
  the status transfer stalls while ``ring_clk`` is stopped.
* The bit differs between the pass ends in the masking window of
  Quesnel-ACC verification (Expected file) and the last pass end before them.
* For ``overrun``, a replacement lies in that masking window or in the 124
  cycles before it.

Trace
-----

``--trace`` prints the sequencer and ring lines first, then one group of lines
per pass. The pass index counts from the last core reset, and ``edge`` is the
start edge. ``--coefficients`` adds the coefficients after each pass.

======================================  ===============================================================
line                                    fields
======================================  ===============================================================
``seq edge N ...``                      ``hold``, ``replace overrun``, ``start held``, ignored samples,
                                        core reset and abandoned passes
``ring ...``                            ring reset assertion and release, update time and word, capture
                                        time, read value and mask (times in ps)
``pass P edge N``                       ``x``, working settings word, ``input_level``, ``run``, ``N``,
                                        LFSR state of each lane at the pass start
``pass P upper``, ``pass P lower``      ``theta``, ``v``, ``eval`` (1 when the side is evaluated),
                                        ``f``, ``phi``, ``mag`` (``-`` when it is not), ``level``,
                                        ``present``, ``corr``, and ``r_next``, which is ``r(p+1)``
``pass P nlms``                         lane total ``Y``, ``y``, ``d``, ``e``, ``RN``, ``M``, ``s`` and
                                        the output flags
``pass P coef upper``, ``coef lower``   I and Q of every tap, tap 0 first
======================================  ===============================================================

For example, ``grep '^pass 57 '`` gives everything about one pass, and
``grep ' nlms '`` gives the output and step of every pass.

Figures
-------

The cancellation is the power of both neighbours at the input against the
power of ``e(p)`` minus the wanted station at sample ``p - 32``, over the last
half of the workload outputs. The workload is sized for the testbench, so the
filter has not settled at its end, and this is not a steady-state figure.

The small-step check runs 4,000 samples of an unmodulated upper neighbour of
16,384 over a wanted station of 1,000 with ``mu_mant`` 164 and ``mu_exp`` 6
(a step of 0.0100). It compares the residual interference (``e`` minus the
wanted station) over the last quarter with and without the dither and passes
when the residual with the dither is at least 10 dB below the wanted station.
``--no-dither`` judges instead a run that rounds each update to nearest, which
was the first design's rounding. ``--modulated`` uses an FM neighbour, and
``--samples`` sets the length. With rounding to nearest, every update below
half an LSB is lost, and adaptation stops with the residual above the wanted
station.

The detector check runs the front end alone, with 3 to 8 seeds for each
signal. It runs a wanted station of 4,000 to 32,767 without a neighbour, with
the bench modulation and with 100 Hz, 400 Hz and 1 kHz tones at 75 to 95 kHz
peak deviation, and a wanted station of 10,000 to 32,767 with an upper
neighbour of 5,000 to 30,000 and no lower one, with the bench modulation and
with the same tones at 75 kHz deviation on the wanted station and a 700 Hz
tone on the neighbour. It then switches on nine
neighbour sets, those of the bench runs and weaker ones, over a wanted
station of 300 to 3,000. It fails when a side turns on without its neighbour
within the ranges that the specification states (Detector thresholds), when
a neighbour in those ranges is missed or not reported within the delay bound
for its margin, or when a side drops while its neighbour is there. It also
fails when a lower neighbour of 1,700 beside an upper one of 20,000 is absent
in any pass from pass 200 over a wanted station of 1,000 or 300, when an
upper neighbour of 10,000 under a wanted station of 32,767 is present in less
than 99% of those passes (four seeds each), or when a lower neighbour of
3,000 that appears together with an upper one of 20,000 over a wanted
station of 1,000 or 300 takes more than 29 samples to turn on (26 seeds at
four appearance samples each). It fails when the neighbours of the first
set, switched on from the core reset, turn on later than the delay bound,
when the tone pairs of seeds 23000 and 35015 over a wanted station of
16,000, with the neighbour on either side and four noise draws, turn the
other side on in any pass, and when one of eight more tone pairs with the
neighbour on 700 Hz, which turned it on with other reference rules, does so
from the core reset. Four such pairs with the neighbour on another tone are
printed. Tones above 85 kHz and pairs whose amplitudes add
up to more than 41,000 are printed and not judged, the clipped pairs of
32,767 and 24,000 with a neighbour of 30,000 on either side among them, and
so are the slowest reports over more seeds: an upper neighbour of 1,500
alone over 3,000 in 192 runs, and an upper neighbour of 10,000 under 32,767
from the core reset in 80 runs. So are the limits of fast changes and fades that the
specification states: a neighbour fading over 900 samples, a strong opposite
neighbour appearing at once, 16 samples late or over 300 samples, a strong
wanted station dropping to 1,000 at once (32 runs), and a wanted station
switched off at once or over 300 samples. ``--absolute`` judges the absolute thresholds alone, evaluated
in every pass, and must fail. ``--start-ups 200`` also runs every judged pair
from the core reset with 200 seeds of the bench modulation on each side and
30 seeds of each tone with the neighbour above and below (8,700 runs, about
90 s on 10 processes with ``--processes 10``), and fails on any run that
turns the other side on. The sweep passes on the present model and fails on
the model of commit d4d6281 (41 of 8,700 runs).

On the present model the check fails with 217 misses, every one in the
weak-side figures of an earlier rule that the present rule does not reach: the lower
neighbour of 1,700 beside an upper one of 20,000, the upper neighbour of
10,000 under 32,767 and the appearing pair (the specification, Detector
thresholds, lists them). It fails on the model of release 1.4 (commit
3425a21) with 190 misses, from the beat pairs, the appearing pair and the turn-on
from the core reset, and on the models of the peak-excess reference
(commits d2140d2 and 2ba6c78) with 215 and 72 misses, from the tone pairs. Its
figures are in the specification (Detector thresholds).

The figures below come from the commands in the table, run on the model with
the specification's detector thresholds and evaluated passes. With the
absolute thresholds alone, the cancellation was 16.3 dB and the residual with
dither 27.2 dB (at commit fb784fe), and the specification gives the reason
for the lower cancellation.

==========================================  ============================================  =============
figure                                      command                                       value
==========================================  ============================================  =============
cancellation, workload outputs 500 to 999   ``python3 model/make_cases.py``               14.9 dB
wanted station power                        ``python3 model/check_small_step.py``         60.0 dB
residual with dither                        ``python3 model/check_small_step.py``         28.5 dB, PASS
residual rounded to nearest                 ``python3 model/check_small_step.py``         71.7 dB
residual rounded to nearest, judged         ``... --no-dither``                           71.7 dB, FAIL
residual with dither, FM neighbour          ``... --modulated``                           71.0 dB, FAIL
==========================================  ============================================  =============

With an FM neighbour and a step of 0.01, the residual is still above the
wanted station after 4,000 samples with either rounding, because the filter
has not converged at that step. The check is therefore run on the
unmodulated neighbour, which isolates the rounding.
