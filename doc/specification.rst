Quesnel-ACC specification
=========================

The block ``acc`` is an FM adjacent-channel canceller for a car-radio tuner on
IHP SG13G2. It sits between the channel decimator and the FM demodulator. It
takes complex baseband at 912 kS/s, builds a constant-envelope reference of the
neighbouring station on each side (upper at +200 kHz, lower at -200 kHz),
estimates the interference with a complex NLMS filter on both references and
subtracts it from the delayed input. The core runs on one clock, and the
block is implemented flat as one level with six SRAM
macros.

The arithmetic below is fixed to the bit. The reference model
(``model/acc_model.py``) implements it, and the RTL must match the model on
every output sample and flag. You will find the ports and ring registers in
the Quesnel-ACC interface, and the chip's obligations in the Quesnel-ACC
integration notes.

Data flow
---------

Each accepted input sample starts a *pass*, a fixed schedule of
``SAMPLE_CYCLES`` core clock cycles. Pass *p* processes input sample
``x(p)``. Within a pass the front end and the lanes work on different samples:

* The front end rotates ``x(p)`` on each side, filters it, measures it, and
  regenerates the reference ``r(p+1)`` for the next pass.
* The lanes run the NLMS filter on the references ``r(p)`` to ``r(p-96)``, which
  the front end made in earlier passes.
* The NLMS unit forms the output ``e(p) = d(p-D) - y(p)`` from the wanted-channel
  delay and the lane sums, and the step ``s(p)`` for the next pass.

Main sizes
----------

=========================  =========================================  ============
quantity                   value                                      where set
=========================  =========================================  ============
core clock                 7.518 ns (133.0 MHz)                       requirements
input rate                 912 kS/s, 145.8 core cycles per sample     requirements
pass length                ``SAMPLE_CYCLES`` = 124 cycles             this document
lanes                      ``LANES`` = 2 (2 or 3 accepted)            first synthesis
taps per side              ``TAPS`` = 48 x ``LANES`` = 96
wanted delay               ``D`` = 32 samples                         reference model
latency                    ``D`` + 1 = 33 samples, constant
reference amplitude        ``A`` = 16384
evaluation interval        ``EVAL`` = 4 passes for an absent side     reference model
memory clear               ``CLEAR_CYCLES`` = 128 cycles after reset
=========================  =========================================  ============

The pass leaves 21.8 cycles of the average sample period unused and 4 cycles
of margin to the limit of 128.

Size
~~~~

With two lanes the design synthesizes to 50,169 logic cells (commit 22dc635,
run ``release-17``), against 46,489 before the pipeline cuts and the detector
changes, and is about 61,000 cells after placement, tree and repair (60,886 in
run ``release-17``, spare and tie cells included). This size replaces
the first estimate of 34,000 placed cells and stays within the required
ceiling of 68,000 cells. No logic was added or removed to reach it. Logic cells are the standard cells of the synthesized netlist without
buffers, delay cells and ties, which the flow removes or places again after
synthesis (``synth_stat.txt`` of ``make synth`` lists 102,671 cells, of which
52,496 are buffers, delay cells and ties and six are SRAMs).

You can count the logic cells of each unit with ``make unit-size``, which runs
the flow's synthesis script with each unit kept as a separate module. At
commit 22dc635 the counts are as follows.

=========================================  ===========
unit                                       logic cells
=========================================  ===========
front end                                  14,414
lane 0 (with its dither register)          15,104
lane 1 (with its dither register)          15,150
NLMS unit                                  5,451
sequencer                                  485
wanted delay                               55
ring and crossing                          474
root clock gates and core reset            10
total                                      51,143
=========================================  ===========

The units add up to 974 cells (1.9%) more than the flat synthesis, because
the flat run optimizes across unit boundaries. A third lane would add about
15,000 cells and two SRAMs.

Word formats
------------

All values are two's complement unless marked unsigned. ``sat16(v)`` clamps
``v`` to -32768 .. 32767. ``v >> n`` is an arithmetic shift, which rounds
towards minus infinity. ``wrap20(v)`` is ``v`` modulo 2^20, read as a signed
20-bit value.

=====================  ========  =============================================
signal                 bits      meaning
=====================  ========  =============================================
``x``, ``d``           16 + 16   input sample, I and Q
``v``                  16 + 16   rotated sample of one side, scaled by one half
``f``                  16 + 16   channel-filter output of one side
``r``                  16 + 16   reference of one side, magnitude about ``A``
``w``                  16 + 16   coefficient, 14 fraction bits (range +-2)
lane sum               40 + 40   sum of the lane's 96 complex products
``e``                  16 + 16   output sample, saturated
``s``                  16 + 16   step, saturated, 4 fraction bits of ``w`` LSB
NCO phase ``theta``    24        unsigned, one turn is 2^24
angle                  20        signed, one turn is 2^20
``level``              17        unsigned, smoothed magnitude of one side
``input_level``        17        unsigned, smoothed magnitude of the input
side reference         17        unsigned, ``ref_s`` of the detector thresholds
=====================  ========  =============================================

Front end
---------

The front end has one engine for each side, ``u`` (upper) and ``l`` (lower).
Both engines run the same steps in parallel on the same input sample.

CORDIC
~~~~~~

One iterative CORDIC per side serves three operations in each pass. It works
on 20-bit values, 16 iterations, one iteration per cycle. The angle table is

``ATAN[i] = round(atan(2^-i) * 2^20 / (2 pi))`` for i = 0 .. 15:
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
20, 10, 5.

*Rotation* of ``(x, y)`` by angle ``a`` (20-bit signed):

1. If ``a >= 2^18``, set ``(x, y) = (-y, x)`` and ``a = a - 2^18``. If
   ``a < -2^18``, set ``(x, y) = (y, -x)`` and ``a = a + 2^18``.
2. For i = 0 .. 15: with ``t = +1`` if ``a >= 0`` else ``-1``,
   ``x' = x - t*(y >> i)``, ``y' = y + t*(x >> i)``, ``a' = a - t*ATAN[i]``.

*Vectoring* of ``(x, y)``:

1. If ``x < 0``, set ``(x, y) = (-x, -y)`` and ``a = -2^19``, else ``a = 0``.
2. For i = 0 .. 15: with ``t = +1`` if ``y < 0`` else ``-1``, the same
   update as rotation.
3. The angle is ``wrap20(a)`` and the magnitude is ``x``.

The gain of 16 iterations is K = 1.6467602579. Inputs are scaled by 4 (two
guard bits) on entry, and every intermediate value fits 20 bits.

Input level
~~~~~~~~~~~

One input level serves both sides. In every pass, during pass cycles 0 to 19,
``input_level = input_level + ((|x_i| + |x_q| - input_level) >> 4)``, where
``|x_i| + |x_q|`` is a 17-bit unsigned sum (at most 65536) and the difference
is taken in 18-bit signed arithmetic. The detectors of pass *p* use the value
that includes ``x(p)``.

Evaluated passes
~~~~~~~~~~~~~~~~

A 2-bit pass counter, shared by both sides, is cleared by a core reset and
advances by one in every pass, so pass *p* (counted from the core reset)
finds it at ``p mod 4``. The front end reads the counter and then advances it
in pass cycle 1, because its clock may stop after cycle 20. Side ``s`` is
*evaluated* in pass *p* when its present flag from pass *p - 1* is set or the
counter is 0. A present side is therefore evaluated in every pass, and an
absent side in one pass of four, in the same passes for both sides.

Steps 1, 2 and 8 below run in every pass. Steps 3 to 7 run only when the side
is evaluated. In a pass that skips them, ``level``, ``phi_last`` and ``corr``
keep their values, the side stays absent and ``r_s(p+1) = 0``. Note that the
channel-filter history is written in every pass, so an evaluated pass filters
the same 31 samples as it would if no pass had been skipped.

An evaluated pass of an absent side steps ``level`` by ``>> 2`` instead of
``>> 4`` (step 5). Over four passes its level then moves by about as much as
a present side's (0.75 against 0.9375^4 = 0.772), so the turn-on time is kept
although the side is evaluated in one pass of four.

Per-pass steps of one side
~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass *p* on side ``s`` with phase ``theta = theta_s(p)``:

1. **NCO rotation.** Rotate ``(x_i << 2, x_q << 2)`` by
   ``wrap20(-(theta >> 4))`` and compensate the gain with the constant 19898
   (0.5/K x 2^16): ``v = sat16((X * 19898 + 2^17) >> 18)`` for each rail ``X``.
2. **Store.** Write ``{v_u, v_l}`` as one 64-bit word to the channel-filter
   history.
3. **Channel filter.** ``f = sat16((sum over i = 0..30 of h[i] * v(p-i) + 2^14) >> 15)``
   on each rail, with ``v`` of earlier passes from the history (zero after a
   reset). The coefficients are symmetric, sum to 32768, and give -6 dB at
   100 kHz and -49 dB at 150 kHz:

   ``h[0..15]`` = -44, -15, 43, 134, 212, 184, -38, -447, -871, -993, -480,
   832, 2790, 4916, 6566, 7190, and ``h[30-i] = h[i]``.
4. **Vectoring.** Vector ``(f_i << 2, f_q << 2)`` to get ``phi`` (20-bit) and
   ``mag = (X + 2) >> 2`` (17-bit unsigned) from the final ``X``.
5. **Detector.** With ``k = 4`` if the side was present in pass *p - 1* and
   ``k = 2`` if it was absent, ``level = level + ((mag - level) >> k)``
   (17-bit unsigned, the difference in 18-bit signed arithmetic). The side
   reference uses ``input_level`` of pass *p* and the opposite side's
   ``level`` as it stood at the start of pass *p* (``o``, its value after pass
   *p - 1*):

   * ``t = o + (o >> 1) + (o >> 4)`` (17-bit unsigned, at most 119,236)
   * ``line = 2 (input_level - t) + (t >> 3) + (t >> 4)`` and
     ``bound = input_level - (o >> 2)``, in 20-bit signed arithmetic
   * ``ref_s = max(min(line, bound), (input_level >> 2) + (input_level >> 3))``
   * ``on = (ref_s >> 3) + (ref_s >> 4)`` and ``hold = ref_s >> 3``

   The side is present when it is enabled and one of the following holds:

   * It was present in pass *p - 1*, ``level >= min(det_off, det_on) * 64``
     and ``level >= hold``.
   * It was absent, ``level > det_on * 64`` and ``level > on``.

   The comparison uses the side's own ``level`` after this pass's update. The
   opposite side's update of the same pass is never used, so the two sides can
   be built in either order.

6. **Frequency loop.** ``dphi = wrap20(phi - phi_last)``, then ``phi_last = phi``.
   When the side is present in pass *p* and was present in pass *p - 1*,
   ``corr = clamp(corr + (dphi >> (10 + loop_gain)), -2^19, 2^19 - 1)``.
   Otherwise ``corr`` is held. The pass in which a side turns present does not
   update ``corr``, because its ``phi_last`` can be up to four passes old.
7. **Regeneration.** If the side is present, rotate ``(39797, 0)`` (that is
   ``A`` x 4 / K) by ``wrap20((theta >> 4) + phi)`` and round each rail as
   ``(X + 2) >> 2`` to give ``r_s(p+1)``. If the side is absent, the rotation
   is skipped and ``r_s(p+1) = 0``. The zero is forced by the present flag of
   pass *p* when ``r(p+1)`` is written to the lanes, and is never taken from
   the CORDIC output register, which still holds an earlier pass's value.
8. **NCO step.** ``theta_s(p+1) = (theta + NOM_s + corr) mod 2^24`` with the
   ``corr`` of step 6. ``NOM_u`` = 3679214 (200 kHz) and ``NOM_l`` =
   13098002 (-200 kHz).

The present flags of pass *p* are the ones that made ``r(p+1)``.

Detector thresholds
~~~~~~~~~~~~~~~~~~~

``det_on`` and ``det_off`` set the absolute thresholds, and the side reference
``ref_s`` sets relative ones at 3/16 (turn on) and 1/8 (hold). The relative
threshold keeps the filter skirt of a strong wanted station from turning a
side on, which with the absolute thresholds alone happens from a wanted
amplitude of 6,000 (lower side) or 8,000 (upper side) with the default
settings. The ``min`` in the hold comparison of step 5 keeps the hold
threshold from exceeding the turn-on threshold.

``ref_s`` estimates the wanted station's share of ``input_level``. A side
level is about 0.82 times the neighbour's amplitude, and ``input_level`` is
about 1.27 times the amplitude of a lone station, so ``t`` is the share that
the opposite neighbour would have alone. The magnitudes of two stations do
not add in ``|x_i| + |x_q|``, however. Over a weaker opposite neighbour,
``input_level`` exceeds the wanted station's share by much less than ``t``,
and ``bound`` removes a quarter of the opposite level instead. With the two
stations equal, ``input_level`` is about 1.27 times ``t``, and under a
stronger neighbour the wanted station leaves only a small excess over ``t``.
``line`` follows that excess at about 0.6 to 0.7 of the wanted station's
share for wanted amplitudes of 0.43 to 1 times the neighbour's, and the floor
of 3/8 of ``input_level`` takes over below about 0.6 times. That keeps the
turn-on threshold above the wanted station's skirt, which reaches about 0.1
times its amplitude at full deviation. The same floor sets how far a side may
lie below a strong opposite neighbour, so a weak side beside one is reported
less far below it than with a floor of a quarter of ``input_level``.

Figures below are given for the bench modulation or for single tones. The
bench modulation is three tones of 700 to 1,500 Hz, 2,500 to 4,500 Hz and
6,000 to 11,000 Hz, weighted 0.55, 0.3 and 0.15 of a 75 kHz peak deviation,
over noise of 8 LSB per rail. The single tones are 100 Hz, 400 Hz and 1 kHz.
You can reproduce every figure with ``python3 model/check_detector.py``
(default settings), which judges the ranges that are not marked as printed,
except those that name a row of the design review, which were measured there
with other seeds. The check also judges the weak-side figures of an earlier
rule that this rule misses (listed below), so it fails on them. The reported
ranges are derived from the factors above and confirmed by the sweep. The
held ranges are measured with a neighbour that fades over 900 samples,
because a side level dips to about 0.74 times the amplitude at the
modulation's peaks.

* With the bench modulation, a neighbour is reported when it is at most 10.7
  dB below the wanted station, and it is held down to 12.5 dB below. An upper
  neighbour of 10,000 under a wanted station of 32,767 (10.3 dB below, where
  the rails clip) is present in 46% to 100% of passes from pass 200 in the
  four runs of the detector check. In 60 of the check's 80 printed runs from
  the core reset it is first held only after pass 200, and in 4 of them not
  by pass 1,200. One of 5,000 under 24,000 (13.6 dB below) is never
  reported.
* The floor limits how far a side may lie below the opposite neighbour. It is
  reported down to about 19 dB below it and held down to 21 dB with the
  bench modulation, or 20 dB when the opposite neighbour is on a 100 Hz
  tone. With the bench modulation, a lower neighbour of 3,000 beside an upper
  one of 20,000 turns on over a wanted station of 1,000 or 300, and one of
  1,700 (21.4 dB below) is never reported.
* A wanted station alone turns no side on with the bench modulation, nor with
  single tones while their peak deviation stays at or below 85 kHz. At 90 kHz
  single tones turn the sides on. Over start-ups on other seeds at 75 kHz and
  85 kHz, the closest approach to the turn-on threshold is -2.9 dB and -0.7
  dB, so the 85 kHz figure has little margin (DR38).
* A strong wanted station with a strong opposite neighbour turns no side on
  while the sum of the two amplitudes is at most 41,000, with the bench
  modulation and with single tones on both stations at 75 kHz deviation (the
  neighbour on 700 Hz), in steady state and from the core reset. The check
  runs the tone pairs of seeds 23000 (neighbour of 24,000 and of 25,000) and
  35015 (24,000, over 8,400 samples) over a wanted station of 16,000, with the
  neighbour on either side, where the beat of the two stations turned the
  other side on with another rule, twelve more tone pairs that did so with
  other rules (DR46 to DR48, DR51), and 8,700 start-ups of the judged pairs
  (``--start-ups 200``). The rails clip from a sum of 32,768. Above 41,000,
  the third-order product of the two stations, which falls on the other
  side's channel, turns that side on in up to 9% of passes with a wanted
  station of 32,767 and up to 14% with 24,000 (a neighbour of 30,000 on either
  side, passes from 150). With the bench modulation at 80 kHz peak deviation
  on both stations, the pairs come within 2.1 dB of the threshold, and at 85
  kHz they turn the other side on (DR40).
* The ranges hold for neighbours within about 5 kHz of their nominal offsets.
  A neighbour 20 kHz off, which the frequency loop pulls in slowly, drops at
  10.5 dB below a wanted station of 16,000. ``det_on`` times 64 must stay
  above a side's noise level, because the relative threshold follows the
  noise (DR41, DR42).
* With the bench modulation, the turn-on delay after a neighbour appears
  depends on the settled margin ``m`` (in dB) of its level over the turn-on
  threshold. It is at most 4 ceil(ln(1 / (1 - 10^(-m/20))) / ln(4/3)) + 24
  samples, that is 36 samples at 6 dB and 44 samples at 3 dB. The bound holds
  when the opposite neighbour appears together with this side's or is already
  settled, and from the core reset (16 to 20 samples for an upper neighbour
  of 12,000 and a lower one of 8,000 over 3,000).

=====================================================  =================  =================
figure                                                 absolute alone     this rule
=====================================================  =================  =================
lowest wanted amplitude (no neighbour) that turns a    6,000 lower,       none up to
side on, bench modulation                              8,000 upper        32,767
highest absent-side level against its turn-on          side turns on      -4.0 dB
threshold, same signal, from the core reset
the same from sample 100                               side turns on      -10.0 dB
the same, 100 Hz, 400 Hz and 1 kHz tones,              side turns on      -5.1 dB
75 kHz deviation
the same, 85 kHz deviation                             side turns on      -1.2 dB
the same, wanted 10,000 to 32,767 with an upper        side turns on      -6.3 dB
neighbour, sum of amplitudes up to 41,000, bench
modulation
the same pairs, 100 Hz, 400 Hz and 1 kHz tones on      side turns on      -1.7 dB
the wanted station and 700 Hz on the neighbour,
75 kHz deviation
neighbour reported present after it appears,           12 to 23           16 to 45
nine neighbour sets, wanted 300 to 3,000, bench
modulation, eight seeds (samples)
the same, upper 1,500 alone over 3,000, 192 runs       23                 23 to 32
(samples)
the same, upper 12,000 with lower 8,000 over 3,000,                       16 to 20
from the core reset (samples)
lowest settled side level of those neighbours          +6.8 dB            +1.9 dB
against its turn-on threshold
=====================================================  =================  =================

The closest approach from the core reset is at about pass 16, while the
channel filter fills. The relative threshold turns the sides on a few samples
later than the absolute thresholds alone, and adaptation starts later, so the
workload's cancellation is lower (see the Reference model, Figures). The
longest delays, 30 to 45 samples, are those of a lower neighbour of 3,000
beside an upper one of 20,000, whose level lies closest to the floor. The
upper neighbour of 1,500 alone turns on after 26 to 29 samples in the
detector check's eight runs.

An earlier rule, with a floor of a quarter of ``input_level``, reached
further beside a strong neighbour, and this rule misses these figures of it:

=====================================================  =================  =================
figure                                                 earlier rule       this rule
=====================================================  =================  =================
lower neighbour of 1,700 beside an upper one of        present in every   never reported
20,000 over a wanted station of 1,000 or 300, from     pass
pass 200
upper neighbour of 10,000 under a wanted station of    at least 99%       46% to 100%
32,767, passes from 200 (four runs)
lower neighbour of 3,000 appearing together with an    22 to 29           33 to 48
upper one of 20,000 over 1,000 or 300, 208 runs
(samples)
neighbour reported present after it appears, nine      16 to 29           16 to 45
sets (samples)
lowest settled side level of those neighbours          +3.1 dB            +1.9 dB
=====================================================  =================  =================

That rule turned the other side on under a strong wanted station beside a
strong neighbour (the tone pairs above), so the design keeps this one, which
holds the pair figure.

``input_level`` follows the input within about 16 samples, while a side
level follows only after the channel filter and, while the side is absent, in
one pass of four. Changes faster than that are outside the ranges above.
Each figure below is printed by the detector check and not judged.

* When a strong opposite neighbour appears at once, a present side far below
  it can drop for a while. An upper neighbour of 2,500 over a wanted station
  of 1,000 drops for 16 to 29 passes in 7 of 8 runs when a lower one of
  20,000 appears. A side below the reported range stays off. The bound of the
  turn-on delay does not hold when the opposite neighbour appears some
  samples after this side's. A lower neighbour of 3,000 over a wanted station
  of 1,000 turns on after 44 to 54 samples, against a bound of 48, when an
  upper one of 20,000 appears 16 samples after it.
* When the input falls steeply, the channel filter rings and can turn a side
  on. A wanted station of 16,000 on a 100 Hz tone that is switched off at once
  turns a side on for up to 45 passes in 8 of 8 runs.
* When a strong wanted station drops at once, a side that it covered is
  reported once ``input_level`` has settled. With no opposite neighbour, an
  upper neighbour of 3,000 is reported 11 to 24 samples after a wanted
  station of 20,000 or 32,767 drops to 1,000. A lower neighbour of 2,000
  beside an upper one of 15,000 is reported 15 to 39 samples after 24,000
  drops to 1,000, and one of 1,700 beside 20,000, beyond the reach above, is
  reported in only 6 of 32 runs after 16,000 drops.

In the first two cases, rises and fades over 300 samples cause neither.

NLMS filter
-----------

The filter output is ``y(p) = sum over k = 0..TAPS-1 of w_p[k] r(p-k)`` on both
sides, and every tap is updated before it enters the product:
``w_p[k] = w_(p-1)[k] + s(p-1) conj(r(p-1-k))``. The update uses the error of
one sample earlier, so pass *p* reads history word ``r(p-1-k)`` for the update
of tap *k* and the product of tap *k+1*.

Lane *L* holds taps ``48L`` to ``48L + 47`` of both sides and the 49 history
words ``r(p - 48L)`` to ``r(p - 48L - 48)``. It processes one *tap operation*
per cycle, 96 per pass, in this order: upper tap ``48L + 47``, lower tap
``48L + 47``, upper tap ``48L + 46``, and so on down to lower tap ``48L``.

Tap operation
~~~~~~~~~~~~~

For tap *k* of one side with ``R1 = r(p-1-k)``, ``R0 = r(p-k)``,
``S = s(p-1)`` and ``m = mu_exp`` of the pass:

1. ``P_i = S_i R1_i + S_q R1_q`` and ``P_q = S_q R1_i - S_i R1_q``
   (``S conj(R1)``).
2. ``dw = (P + (dither << (2 + m))) >> (18 + m)`` on each rail, with a 16-bit
   unsigned dither of its own for each rail.
3. ``w = sat16(w + dw)`` on each rail, and ``w`` is written back.
4. The lane sum adds ``w R0``: ``acc_i += w_i R0_i - w_q R0_q`` and
   ``acc_q += w_i R0_q + w_q R0_i`` (40 bits, no rounding).

The dither makes the rounding of ``dw`` unbiased, so small updates are carried
on average instead of being lost (see the design review, DR14). Each lane has
a 32-bit linear feedback shift register with the feedback
``b = s[31] ^ s[21] ^ s[1] ^ s[0]`` and the step ``s = {s[30:0], b}``. Lane
*L* starts from ``0x9E3779B9 + L`` after a core reset. A tap operation uses
``s[15:0]`` as the I dither and ``s[31:16]`` as the Q dither, and then advances
the register by 32 steps. The register advances only in passes in which the
lanes run.

History and run state
~~~~~~~~~~~~~~~~~~~~~

The lanes *run* in pass *p* when any of the words ``r(p)`` to
``r(p - TAPS)`` is non-zero on either side. Otherwise they are *stopped*:
their root clock gates stay closed, their memories are disabled, and the NLMS
unit uses ``y(p) = 0`` and ``s(p) = 0``. A stopped pass computes the same
output as a running one would, because every product and update is zero.
When a side turns present in pass *p - 1*, ``r(p)`` is non-zero and the lanes
restart in pass *p* from the zero history and the kept coefficients.

A word is non-zero exactly when its side was present in the pass that made it,
so the sequencer keeps the present flags of the last ``TAPS + 1`` passes of
each side. ``N(p)``, the number of non-zero entries among ``r(p)`` to
``r(p - TAPS + 1)`` of both sides (0 to 192), comes from the same flags.

Lane 0 writes ``r(p)`` to its history in pass *p*. Lane *L* > 0 writes
``r(p - 48L)``, which lane *L - 1* reads as its oldest word in the same pass.

NLMS unit
---------

In pass *p*:

1. ``Y = sum of the lane sums`` (41 bits), or 0 while the lanes are stopped.
2. ``y = (Y + 2^13) >> 14`` on each rail.
3. ``e = sat16(d - y)`` on each rail, where ``d = x(p - D)`` comes from the
   wanted-channel delay (zero for the first ``D`` passes after a reset).
4. If the lanes are stopped or ``N(p) = 0``, ``s(p) = 0``. Otherwise
   ``RN = floor(2^16 / (N(p) + 1))`` from a 16-cycle restoring divider,
   ``M = mu_mant * RN`` and ``s = sat16((e * M + 2^19) >> 20)`` on each rail.
5. ``e`` goes to ``out_i`` and ``out_q``, with the present flags that made
   ``r(p)`` on ``out_upper`` and ``out_lower``.

The step size is ``mu = mu_mant / 256 x 2^-mu_exp``, and the regularization
of the normalization is ``A^2`` (the ``+ 1``). With ``A = 2^14`` the change of
a coefficient in LSB is about ``mu |e| / (N + 1)``.

Settings
--------

The working settings of a pass are loaded at its start from the core-side
settings copy, so every setting changes at a pass boundary. They are
``mu_mant``, ``mu_exp``, ``upper_enable``, ``lower_enable``, ``det_on``,
``det_off`` and ``loop_gain``. Their ring fields and defaults are in the
Quesnel-ACC interface (Register ring).

Sample schedule
---------------

A pass that starts at clock edge *n* (the edge that samples ``in_valid``, or
the edge at which a held sample starts) asserts ``out_valid`` so that it is
sampled high at edge ``n + SAMPLE_CYCLES``. The step ``s(p)`` is registered in
every lane by that edge. Pass cycle *c* is the cycle after edge ``n + c``.

================  ===========================  ===========================  =========================
pass cycles       front end                    lanes                        NLMS unit
================  ===========================  ===========================  =========================
0 to 19           NCO rotation, input level    history reads start, oldest  divider for ``N(p)``
                  (1 to 4)                     first, and ``r(p)`` is
                                               written in a free slot
20 to 56          store (20), channel filter,  96 tap operations, one a
                  side reference (22 to 27)    cycle, in about cycles 4
                                               to 100
57 to 74          vectoring
75 to 78          detector with ``mag`` (75),
                  ``mag - level`` (76),
                  level (77), decision (78)
79 to 80          frequency loop and
                  regeneration angle (79),
                  NCO step (80)
81 to 100         regeneration of ``r(p+1)``
100 to 112                                     lane sums registered and
                                               carried to the NLMS unit
113 to 123                                                                  ``y``, ``e``, ``s`` and
                                                                            ``out_valid``
================  ===========================  ===========================  =========================

The pass length and the output timing are the same whether or not a side is
evaluated. A side that is not evaluated does no work in pass cycles 21 to 100
(the history reads, the filter sums, side reference, vectoring, detector,
frequency loop and regeneration), and its channel-filter, CORDIC, ``level``
and reference registers get no load enable there. Its NCO step moves to
cycle 17 and the rotation angle of the next pass is prepared in cycle 18.
When neither side is evaluated, the channel-filter history is only written
(cycle 20) and not read, both history pointers move one word on in cycle 20,
and the front-end clock stops after cycle 20.

Input hold and overrun
~~~~~~~~~~~~~~~~~~~~~~

The sequencer is *busy* from the edge after a pass starts up to edge
``n + SAMPLE_CYCLES - 1``. At every edge, in this order:

1. If the sequencer is not busy and not clearing and a sample is held, that
   sample starts a pass.
2. If ``in_valid`` is high, the new sample starts a pass when no pass started
   at step 1 and the sequencer is neither busy nor clearing. Otherwise it is
   held. If it replaces a held sample that did not start at step 1, the
   sticky ``overrun`` status bit is set.

A pass therefore starts at the edge where ``out_valid`` of the previous pass is
sampled, and back-to-back samples 124 cycles apart or more are never held.

Resets and memory clear
-----------------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. If ``rst_n`` rises between edges *e - 1* and *e*, the
core leaves reset at edge *e + 1*, and ``in_valid`` is accepted from edge
*e + 2*. The sequencer then clears every used word of the six memories for
``CLEAR_CYCLES`` cycles. A sample that arrives meanwhile is held as above,
and the first pass can start at edge *e + 130*.

A core reset clears the sequencer, the hold register, the front end (phases,
``corr``, levels, ``input_level``, present flags, ``phi_last`` and the pass
counter), the lane run state and shift registers, the step,
the output registers and the ``overrun`` bit. The memories are cleared as
above, so the coefficients, histories and the wanted delay restart from zero. The core-side settings copy and the core's status
register are not on ``rst_n``.

``ring_rst_n`` resets the ring domain asynchronously. It also reaches the core
through a two-stage synchronizer on ``clk`` that is treated as data, and its
synchronized level clears the core-side settings copy and the core's status
register synchronously, so that a ring reset never changes core registers in
the middle of a clock cycle. The working settings follow at the next pass
boundary. The minimum width of ``ring_rst_n`` is a chip obligation (see the
Quesnel-ACC integration notes, Resets and the ring controller).

Floorplan
---------

The die is a rectangle 3 wide by 2 high, 1888.11 by 1258.74 um, around a core
of 1862.88 by 1243.62 um (329 rows of 3,881 sites, 2,316,707 um2). The core
is sized for 53% utilization after routing, from the routed cell area of run
``signoff-1`` (834,414 um2) and the six SRAMs (394,490 um2). The clock tree
and timing repair add about 98,000 um2 of cells after placement, so the placed
design is held to 49%. Run ``release-1`` ended at 53.66% (848,609 um2 of
cells).

Every SRAM has its pins on one long edge, so each faces its logic, and no
macro is rotated. Each SRAM keeps a 20 um halo.

=========================  ===============================================  ============
row, south to north        SRAMs                                            orientation
=========================  ===============================================  ============
south edge                 lane 0 history (west), lane 1 history (east)     MX, pins up
lane band, 560 um          lane 0 logic west, lane 1 logic east, hub        
middle row                 lane 0 coefficients (west), lane 1 coefficients  R0, pins
                           (east), with the centre channel between          down
north band                 front end west, ring and crossing centre, NLMS
                           unit and output east
north edge                 channel-filter history (west), wanted delay      R0, pins
                           (east)                                           down
=========================  ===============================================  ============

Data flows from the west pins through the front end, down the centre channel
to lane 0, across to lane 1, and up the centre channel to the NLMS unit and
the east pins. The input ports and ``clk`` sit on the west edge, the outputs
on the east edge, and the ring and scan ports on the north edge in the gap
between the two north SRAMs, 5 um clear of their halos. The root clock gates
stand in a 60 um square hub at the centre of the core.

Signals use Metal2 to Metal5. The power grid has Metal1 rails, Metal5 stripes
across every SRAM (2 um on a 10 um pitch) to reach its Metal4 supply pins,
and vertical TopMetal1 stripes, 5 um wide on a 75.6 um pitch, which are the
block's supply pins. TopMetal2 is left to the chip.

Clocks and gating
-----------------

``clk`` enters on the west edge and runs ungated to the clock hub in the centre
of the die, where the root clock gates (``sg13g2_slgcp_1`` behind the
``acc_clock_gate`` wrapper) sit:

==================  ==============================  ================================
gate                region                          open while
==================  ==============================  ================================
one per lane        lane logic and its two SRAMs    running pass, memory clear
front end           front end and its SRAM          pass cycles 0 to 20, cycles 21 to
                                                    109 when a side is evaluated,
                                                    memory clear
NLMS unit           NLMS unit and wanted delay      pass cycles 0 to 16 and 113 to
                                                    123, memory clear
crossing            ring-to-core crossing           transfer pending, ring reset
                    registers
==================  ==============================  ================================

The sequencer runs on the ungated clock. Yosys's clock-gate pass gates the
registers with load enables inside each region with the same cell. Every gate
is forced open by its ``SCE`` pin, which scan insertion connects to
``scan_en``.

Each root gate drives a ``sg13g2_buf_16`` placed beside it in the hub, and the
clock tree is built below these buffers. The ungated sinks of ``clk`` (the
sequencer's registers and the gates that Yosys put on its load enables) take
their clock from one more ``sg13g2_buf_16`` in the hub, so that their branch
starts at the same place as the gated ones. Every clock net from the ``clk`` port
through the gates to the input of the last buffer above flops and macros is a
trunk. Trunks are routed on Metal4 and Metal5 at twice the minimum width and
spacing (0.40 um and 0.42 um), and leaf nets use the default rules.

Clock tree
~~~~~~~~~~

The tree is designed for the least insertion delay that the fanout limit and
the transition limit allow, because every nanosecond of latency that launch
and capture do not share costs 0.18 ns of setup under the late and early
derates (1.134 and 0.95), and because every branch that is shorter than the
deepest one must be padded with buffers that draw power in idle.

Liberty limits every cell to eight loads, so a region of *n* sinks needs
ceil(log8 *n*) levels of buffers. A ``sg13g2_buf_16`` that drives eight of
its own kind takes 0.157 ns at the slow corner, 0.178 ns with the late derate,
and a ``sg13g2_slgcp_1`` gate that drives only a buffer beside it takes 0.22
to 0.24 ns derated. The deepest branch is a lane's. The lane's root gate feeds
about 45 fine-grained gates and the lane's ungated registers (two levels), and
the largest fine-grained gate feeds up to 512 flops (three levels).

=========================================  ==========  ===================
stage, slow corner, late derate            levels      latency (ns)
=========================================  ==========  ===================
``clk`` port, driven by ``sg13g2_buf_4``   1           0.23
feed across the core to the hub            2           0.36
root gate and its buffer                   2           0.41
branch to the fine-grained gates           2           0.36
fine-grained gate and its buffer           2           0.41
leaf clusters of at most 8 flops           2 or 3      0.36 to 0.53
total without wire delay                   11 or 12    2.1 to 2.3
=========================================  ==========  ===================

With short wires between the levels the floor is about 2.2 to 2.4 ns. The
tree that the flow builds reaches 2.3 to 2.7 ns at its flops (run ``tree-1``,
variant F), so it stands within about 0.3 ns of that floor, and the padding
that the builder adds to the shorter branches is the rest. A shallower tree
needs fewer levels, that is larger clusters than the fanout limit allows or
fewer gate levels, and is not planned.

Trunk wire and repeaters
~~~~~~~~~~~~~~~~~~~~~~~~

A trunk on Metal4 or Metal5 at 0.40 um has half the resistance of the layer's
single-width wire and about the same capacitance, because the wider plate is
offset by the doubled spacing. From the platform's layer values this gives
0.33 ohm and 0.126 fF per um. The tree builder estimates clock wires with
these values instead of the platform's single-width ones (2.49 ohm per um),
which made it buffer and pad the trunks for wire delay they do not have.

The repeater distance follows from the transition limit. A ``sg13g2_buf_16``
(about 0.25 kohm of output resistance at the slow corner) driving 1,000 um of
trunk and eight buffer inputs sees about 250 fF, and its far-end transition
is about 0.15 ns. At 2,000 um it is about 0.28 ns, still inside the 0.4 ns
limit. The die corners lie up to about 1,570 um from the hub, and a trunk that
goes round the SRAM strips, which block Metal1 to Metal4, is longer. The flow
places repeaters at most every 1,000 um, which keeps every trunk transition
under 0.2 ns, and costs about 0.07 ns on the farthest branch against a single
driver.

Trunk route
~~~~~~~~~~~

The detailed router has no layer range per net. Inside a trunk's guides it
treats Metal2 and Metal3 as ordinary layers, so a trunk routed with the other
nets keeps pieces of both near its pins. The flow therefore routes the trunks
in a stage of their own between global and detailed routing, with its own
database (``5_1_trunks.odb``):

#. Every trunk guide is copied onto Metal4 and Metal5, and the trunks are
   routed alone, in a session of their own, with Metal4 as the lowest routing
   layer. The router then reaches each Metal1 pin by a via stack at one
   access point. Where it lengthens a Metal2 or Metal3 pad of a stack to the
   layer's minimum area and the pad sticks out of the pin's cell, the stage
   mirrors the pad about its via into the cell.
#. The antenna rule is checked on the trunks alone. A sink over the rule gets
   an ``sg13g2_antennanp`` on the nearest free site, within 15 um, and no
   other cell moves. The trunks are then routed again, until the check is
   clean (at most two rounds of diodes).
#. The trunk routes are kept as fixed wire.

The route step takes the diodes and the trunk routes from that database and
routes every other net around them. The router keeps a fixed route through
the main route, but the tool's antenna repair after it reroutes globally
around its new diodes, and in run ``trunks-3`` that dropped the routes of five
trunks. The flow therefore repairs the antennas of the main route and of the
ECO itself: each sink over the rule gets a diode on the nearest free site, no
other cell moves, and only the repaired nets are routed again. A trunk route
that a later route changes anyway is copied back from the trunk stage. The
route step stops with the net's name if a trunk gains a pin or still differs
from the trunk stage after that.

The detailed router checks only where it routes, so each route (the main route
with its antenna repair, and each ECO pass) ends with the router's checker run
over the whole block. The signal nets at its markers between two nets, or
between a net and a cell or a supply, lose their wires and are routed again
around the fixed trunks, for up to three rounds (``ROUTE_CLEAN_ROUNDS``); such
a marker with no signal net on it, or one left after the last round, stops
the flow. Markers within one net are counted in the log and left to
sign-off's routing and DRC checks: after the main route of run ``release-8``
the checker gave 65, each a spacing of 0.04 to 0.2 um inside one trunk's own
Metal4 shapes, and none between nets. In run ``release-7``, before this check, four
trunks copied back after the ECO's route lay on signal wires, which sign-off
found as shorts. ``make route-check-bad`` plants a short between two signal
nets and must fail.

The router places some signal wires on Metal5 closer than the layer's
minimum spacing to the corner of a fixed trunk's line end, and its checker
does not report them (run ``release-11``: four places, each found by
sign-off's routing check and the kit's M5.b). Beside a fixed trunk it also
keeps only the kit's spacing (0.21 to 0.24 um), not the trunk rule's 0.42 um.
A stage of its own therefore follows the route (``make trunk-space``,
scripts/trunk_space.tcl, on ``5_2_route.odb``): it measures every trunk shape
on Metal4 and Metal5 against every other net's wires, vias, patch rectangles
and supply shapes on the same layer from the database's own wire geometry,
corner to corner, against the spacing of the trunk rule. The trunk shapes
within ``TRUNK_SPACE_REACH`` (3 um) of each miss become routing obstructions
for one detailed route, widened by 0.21 um so that the router's own minimum
spacing to them gives 0.42 um from the trunk. The nets that miss, and every
signal net within the kit's spacing of an obstruction, lose their wires, and
the obstructions are removed after the route. The stage measures again, for
up to ``TRUNK_SPACE_ROUNDS`` (3) rounds, and stops on a miss left, on a
supply shape or another trunk inside the rule, on a router count above zero,
or on a changed trunk. It writes the database back only when it changed it,
and a stamp keeps it from running twice on the same routes.
``make trunk-space-bad`` plants a wire 0.30 um beside a trunk with no reroute
allowed and must fail.

``clk`` has its pin on Metal5 on the west edge and ``ring_clk`` on
Metal4 on the north edge, the trunk layers whose preferred direction runs into
those edges, so that neither port needs lower metal.

Gates and leaf clusters
~~~~~~~~~~~~~~~~~~~~~~~

Placement puts each fine-grained gate next to the logic that drives its
enable, and the builder puts the root of the gate's subtree at the centroid of
its flops. A fine-grained gate with more than eight flops therefore gets a
``sg13g2_buf_16`` beside it before the tree is built, which drives the wire to
the subtree. Without it, the gate drove that wire at 0.4 to 0.8 ns
transition. The buffer does not shorten the time that the gate's enable has,
because the gate's own clock input is unchanged.
Leaf clusters hold at most eight flops of one gate, grouped by position.
After the tree is built, a tree buffer with more than eight loads gets its
loads split into groups of at most eight by position, each group behind a new
``sg13g2_buf_16``. The split adds one level (about 0.15 ns at the slow corner)
to those sinks only, and the timing repair after the tree sees it.

Launch and capture share the tree down to the root buffer of their region.
The front-end paths run between the front end's ungated registers and its
fine-grained gates, so they share the front-end branch down to the level above
the gates. The NLMS-to-lane paths (the step broadcast) and the lane-to-NLMS
paths (the lane sums) share only the port feed, because each end sits below a
different root gate. The latency left unshared on these paths is about 1.8 to
2.2 ns, which at the slow corner is 0.33 to 0.40 ns of setup pessimism on cell
delays. For hold, the extra 4% clock-cell derate of the grade gives about
0.25 to 0.31 ns of pessimism at the slow corner and 0.1 ns at the fast one on
the step-broadcast and lane-sum paths.

Padding
~~~~~~~

The builder pads each branch that is shorter than the deepest one with a chain
of buffers at the branch point. Inside such a chain every buffer drives only
the next, so the flow replaces all but the last with ``sg13g2_buf_2``, which
gives the same delay into so small a load and scales the same over the
corners, and then shortens each chain by as many whole stages as it became
slower, rounded to the nearest stage. The last buffer keeps its drive for the
real load. A chain can therefore end up to half a stage (about 50 ps) off its
old latency at the slow corner, and the padding, being all cell delay, does
not follow the wire delay that it balances from corner to corner (about 80 ps
on a corner branch at the fast corner). The timing repair after the tree and
the hold ECO see both.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAMs are clocked about 0.3 ns ahead of the flops of their branch. The
read paths from the SRAMs had 4 ps of slack at the slow corner and the SRAM
write data missed hold by 15 ps at the fast corner (run ``signoff-5``), and an
advance helps both. The SRAM clock pins are taken off the tree before it is
built, and afterwards each is driven by a ``sg13g2_buf_8`` placed by its pin,
fed from the point of its branch whose arrival gives the advance. Only nets
reached from the branch's root buffer through buffers alone are taken, never
one below a fine-grained gate, so an SRAM is clocked whenever its root gate is
open, the memory clear included. In run ``tree-1`` (variant F) the SRAMs arrive
at 2.12 to 2.20 ns against 2.45 to 2.53 ns for their flops, an advance of 0.25
to 0.41 ns at the slow corner and about half that at the fast one. Paths into
the SRAMs from other branches (the front end and the sequencer during the
memory clear) lose the advance from their setup, and sign-off times them.

Route ECO
---------

After detailed routing the flow extracts the layout and repairs it on that
extraction, with each corner's capacitance scaled as sign-off scales it. The
repairs run in this order:

#. An SRAM pin over its slew or capacitance limit, or within 10% of it
   (0.536 ns, 57.6 fF), gets a ``sg13g2_buf_4`` just outside the macro edge
   beside the pin. The cause of these misses is the long wire between the pin
   and a distant cell, and the margin covers the coupling that the ECO's own
   routes change.
#. A standard-cell pin over its limit gets the next stronger cell of its
   driver's family. Where the driver has no stronger cell, as a hold delay
   cell has not, its net gets a ``sg13g2_buf_4`` after the driver.
#. Setup is repaired to a 0.05 ns margin by sizing alone. Buffers added on
   the extraction cost more than they gained, and a pin swap promised 0.17 ns
   on the worst front-end endpoint that the route then took back (run
   ``trunks-3``).
#. Hold is repaired to a 0.05 ns margin, and an endpoint that the repair
   leaves short gets a delay cell where its setup slack allows.

The trunk nets and the buffers, inverters and clock gates on them are marked
do-not-touch, so no repair resizes or buffers them. A flop on a trunk stays
free for hold buffers on its data pin, and the ECO stops if one is resized.
Only the new and resized cells are legalized. Every net on such a cell is
routed again, antennas are repaired for up to three rounds, and the result is
extracted and timed once more. The router also reroutes some untouched signal
nets near the changes, leaf clock nets among them, so the last timing is the
one that counts (run ``eco-3``).

The ECO runs in up to two passes. The routes of a pass moved the worst
endpoint by 0.14 ns after extraction in run ``trunks-3``, and a larger margin
of 0.2 ns left more endpoints short than it mended, so a pass that ends with a
setup, hold or electrical miss on its own extraction is followed by a second
one on that extraction.

The ECO never resizes or buffers a trunk, and never reroutes one for good.
It runs in an OpenROAD session of its own, started by the route step's hook
on the database written after the main route (``5_2_route_pre_eco.odb``),
and that session writes ``5_2_route.odb``. Run in the route's own session,
its detailed route changed the fixed routes of five trunks (runs
``release-7`` and ``release-8``, identically); the flow copied them back
after the route, onto signal wires that had taken their room, and sign-off
found four shorts. On the same database loaded afresh the same ECO changed no
trunk (runs ``trunks-3-eco`` and ``eco-4``). As a guard, any trunk whose wire
the incremental global route drops is copied back before the detailed route,
and any that the detailed route changes is copied back after it; the
router's checker then runs over the whole block, as after the main route, the
signal nets at its markers are routed again, and the route step stops if a
trunk differs from the trunk stage. The untouched nets that the ECO's routes
change are signal nets and leaf clock nets below the trunks. The
routed-clock report reads the database after the ECO.

Scan
----

The scan flops are stitched into eight chains by location after global
placement. Chains 0 to 6 hold the ``clk`` flops, cut into seven strips of equal
count from west to east, and chain 7 holds the ``ring_clk`` flops. Each chain
runs down the west half of its strip and back up the east half, so both of its
ends lie near the scan pins on the north edge. No chain ends on a
synchronizer's first stage. Each ``scan_out`` is driven by an AND gate with
``scan_mode``, so it stays low in functional mode. The chains are stitched after
the flow has buffered the ports, so each ``scan_in`` and ``scan_out`` gets its
own ``sg13g2_buf_1`` at the pin. The flow writes the chain
lengths and end flops to ``scan_chains.csv`` in its reports folder.

Spare cells
-----------

The base layers carry spare cells, so that a late functional fix can be made
in the metal layers alone. A typical fix in this block inverts or gates a
status or settings bit, qualifies a strobe with an enable, selects between a
setting and its default, or adds a register stage to a control signal. Every
cluster therefore holds the same mix:

==================  =====  ==========================================================
cell                count  typical use
==================  =====  ==========================================================
``sg13g2_inv_2``    2      invert a bit, or make the complement of an enable
``sg13g2_nand2_2``  2      qualify a strobe or an enable
``sg13g2_nor2_2``   2      qualify an active-low term, or merge two clears
``sg13g2_a21oi_2``  1      add a set or clear term to a gated input
``sg13g2_o21ai_1``  1      the same with the opposite sense
``sg13g2_mux2_2``   1      select between a setting and its default
``sg13g2_xor2_1``   1      invert under control, or compare two bits
``sg13g2_buf_2``    1      repair a rewired net
``sg13g2_buf_8``    1      drive a net that a fix gives many new loads
``sg13g2_dfrbp_1``  2      register a status bit or hold a new setting bit
==================  =====  ==========================================================

That is 14 cells a cluster. Every input is tied low by a ``sg13g2_tielo`` of
its cluster, never by a supply rail, so a fix cuts the tie in metal. A tie
cell drives at most eight inputs, and the flops have a tie cell of their own,
so a cluster has four. Outputs are left open. A spare flop has its clock,
data and reset tied low, so it holds 0 and takes no clock. It is a plain
reset flop, so a bit that a fix adds is outside the scan chains.

Forty clusters stand on a regular grid of 8 columns by 5 rows over the core,
233 by 249 um apart. A grid point that falls on an SRAM, its halo or the
clock hub moves to the nearer free side of it, 15 um clear. Seven more
clusters stand beside the control logic that a settings or status fix would
touch, each at the centre of the cells it serves after global placement:

==================  =====================================================
cluster             beside
==================  =====================================================
``ring``            the frame, settings and status registers of the ring
``crossing``        the settings and status transfer
``sequencer``       the input hold register, pass counter and run state
``nlms_step``       the step size and rounding registers of the NLMS unit
``detector_upper``  the upper side's detector and threshold registers
``detector_lower``  the lower side's detector and threshold registers
``output``          the output registers and the east port buffers
==================  =====================================================

The 47 clusters hold 658 spare cells, 1.3% of the 50,169 logic cells at
synthesis, and 188 tie cells. The flow creates them after global placement
(``flow/spare_cells.tcl``), once the scan chains are stitched, so none is on a
chain. The gates and tie cells and the tie nets are marked do-not-touch, so no
repair, buffering or ECO step resizes, moves or removes them. The spare flops
cannot be do-not-touch, because the clock tree builder stops on such a flop.
Instead every spare is fixed in place once detailed placement has legalized
it. A spare flop is on no timing path, so no repair step has a reason to
resize it, and the check below shows that none did. The flow lists the spares when it
creates them and again after detailed placement, and ``make spare-cells``
holds the final layout to both listings: the same cells in the same places,
every input on a spare tie cell and every output open. It also measures the
largest Manhattan distance from any row site to the nearest spare of each
cell, exactly, site by site, and writes the counts by cluster and cell to
``spare_cells.rpt`` in the flow's reports folder. ``make spare-cells-bad``
moves one spare and opens another's input, and must fail.

On the final layout of run ``spares-2`` every row site outside the SRAM halos
lies within 260.1 um (Manhattan) of a spare of each type. The distance per
type is 237.1 um (``sg13g2_dfrbp_1``) to 260.1 um (``sg13g2_buf_8``), and the
farthest sites are at the west and east core edges, midway between the
first two grid rows. The table of
spares by cluster and cell is runs/release/spare_cells.txt.

The spares count like any other cell. Their area is in the utilization, their
leakage is in both idle and full-load power, and the two spare flops of each
cluster count as ungated flops in the gated share, since their clock pin is
tied. Sign-off sees them as ordinary cells with constant inputs. None of its
checks or the project's own checks lists or waives them.

Metal-only ECO
--------------

A late fix that the spares can take is made on the release's final database
in metal and vias alone, in a flow variant of its own, so the release build
stays as it is. You describe it in a folder under eco/ with two files:
``connections.txt``, which lists the pins to connect, and ``rtl.patch``, the
RTL change that the connections implement. Each line of the list reads
``connect CELL PIN NET``. A NET written as CELL/PIN means the net on that pin
before the line is applied, and any other NET is created when it does not
exist. A spare's input leaves its tie when it is connected, and the tie cell
stays with its other loads.

``make metal-eco ECO=NAME`` runs the stage. It copies ``6_final.odb`` of the
release into the variant ``metal_NAME``, opens an incremental global route,
makes the connections, drops the wires of every net that gained or lost a pin
and routes those nets again. The trunks are held to their routes in the start
database, as in the route ECO, and the router's checker reruns the signal
nets at any marker between nets. The stage stops on an antenna violation,
since a diode would change the base layers, and it stops if any cell was
added, removed, moved, resized or reoriented. The flow's fill, report and GDS
steps then run on the variant. ``make metal-eco-rtl ECO=NAME`` applies the
patch to a copy of rtl/ and synthesizes it with the flow's own script, and
``make metal-eco-signoff ECO=NAME`` runs sign-off with
``signoff/acc_NAME.toml``, whose ``[frozen]`` table holds the base layers,
pins and outline to the release database and whose equivalence check proves
the new netlist against the patched RTL. ``make metal-eco-bad`` asks the stage
to connect a spare to the core clock trunk, and must fail.

The stage was rehearsed once on a copy of the release build with a change
that is not released: the overrun status bit (frame bit 32) is captured
inverted. The first inverter of the ``ring`` cluster takes the net on the
data pin of ``ring_status[0]`` and drives that pin through a new net.

RTL freeze
----------

The RTL is frozen from the commit that declares this section. A later change
to rtl/ needs a reason from a report, a review finding or a failing test, and
its commit message names that reason. The last change before the freeze moved
the product ``M = mu_mant * RN`` out of the divider loop. The NLMS unit now
shifts the quotient bits into a register during cycles 0 to 15 and forms the
23-bit product once, at pass cycle 16. The accumulating form put a 23-bit
carry chain behind the divider's compare and missed the clock by 0.76 ns after
the clock tree (run ``cts-2``). The front-end and NLMS gates
were then narrowed to the cycles in the table above, after the idle-power
script measured 21.5% of full load on the tree of run ``full-1``.
