Design review
=============

The block plan was reviewed before design work against the requirements
alone. Each row gives the failing case that was found, its severity, the fix
that the plan or the specification now carries, and the test or run that
covers it. Rows DR14 and DR15 come from a second review of the plan, and each
was run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With the lanes scheduled in cycles 21 to 56, 96 coefficient operations
       per lane push ``out_valid`` to cycle 130 or later.
     - serious
     - The lanes start at the top of the pass. The newest word is written in a
       free slot, history reads run oldest first on alternate cycles, and tap
       operations run one a cycle from about cycle 4. ``out_valid`` is at
       pass cycle 123.
     - bench figure ``sample_cycles`` in every run
   * - DR2
     - The step was computed after ``out_valid``, so a sample held at
       ``out_valid`` would update its first taps with a stale step.
     - serious
     - A pass ends when ``s(p)`` is registered in every lane, and
       ``out_valid`` is asserted in that cycle.
     - ``overrun`` run with samples 124 and 128 cycles apart, compared with
       the model
   * - DR3
     - A full-scale complex input rotated by the upper NCO reaches 58,223 on
       one rail with the CORDIC gain, beyond a 16-bit field.
     - serious if it wraps
     - The gain is compensated, the rotated rails are scaled by one half
       before the store, and every overflow saturates.
     - ``full_scale`` run, compared with the model
   * - DR4
     - The update formula used the product's operand, which turns the
       gradient by 49 to 109 degrees a sample.
     - serious
     - The update uses ``r(p-1-k)`` and the product ``r(p-k)``, so one read
       serves the update of tap *k* and the product of tap *k+1*.
     - bit-exact comparison in every run
   * - DR5
     - Lanes stopped after the detectors had been off for 96 samples still
       had a non-zero update operand, which left an output offset and a bad
       restart.
     - serious
     - The lanes stop when the whole window ``r(p)`` to ``r(p-96)`` is zero.
       The NLMS unit then uses ``y = 0`` and ``s = 0``, and ``s = 0``
       whenever ``N = 0``.
     - ``appear_vanish`` run, and ``idle`` run, whose output is the delayed
       input
   * - DR6
     - After a core reset the lanes ran for 96 samples with full clock
       activity, about 19% idle power against 15%.
     - serious
     - A core reset enters the stopped state with cleared memories, the
       regeneration is skipped while a side is absent, and the idle power
       window starts after the memory clear.
     - idle power script on the final netlist, ``make idle-power`` in runs
       ``release-3`` and ``release-12``
   * - DR7
     - A core reset with ``ring_clk`` stopped returned the settings to their
       defaults, and nothing could send them again.
     - serious
     - The core-side settings copy is never on ``rst_n``.
     - ``core_reset_ring_stop`` run
   * - DR8
     - Yosys ties the test enable of its clock gates low, so a gate whose
       enable comes from shifting logic drops shift edges.
     - serious
     - Scan insertion connects the test enable of every gate to ``scan_en``,
       and the floorplan and scan check fails on any other connection.
     - scan shift simulation and CI check (after scan insertion)
   * - DR9
     - A synchronized release of ``ring_rst_n`` ignored the first two shift
       edges and misaligned every downstream frame.
     - serious at chip level
     - ``ring_rst_n`` is released by the ring controller on ``ring_clk`` and
       timed as a ring input, and a strobe in the first cycle after the
       release is accepted.
     - ``ring_reset`` run
   * - DR10
     - An asynchronous reset cleared a transfer's held data inside the other
       domain's sampling window.
     - minor
     - Source registers load only when no request is outstanding, and the
       core's status register is not on ``rst_n``.
     - ``core_reset`` and ``ring_reset`` runs with ring reads
   * - DR11
     - SRAM input hold was taken at an 8 ps clock slew and is 0.65 ns short on
       364 pins at a realistic slew, and the read-path slack was overstated.
     - minor
     - About 550 delay cells budgeted and the SRAM clock advance of 0.3 ns
       kept.
     - routed timing at both corners, sign-off's ``slack`` check on the
       extracted layout in runs ``release-3`` and ``release-12``
   * - DR12
     - The outline arithmetic gave 50.3% utilization, and the band stack did
       not fit the core height.
     - minor
     - Core about 1,678 by 1,118 um, band heights corrected, outline fixed at
       RTL freeze.
     - CI floorplan check of utilization and outline
   * - DR13
     - Two lanes give about 38,500 synthesized cells, 13% over the planned
       34,000.
     - minor
     - The first synthesis decides, and the documents carry the measured size.
     - run record "First synthesis and lane count" (``synth-1``)
   * - DR14
     - With one neighbour of 16,384 over a wanted station of 1,000 and a step
       of about 0.01, a coefficient update rounds to zero whenever the error
       is below a few thousand, so adaptation stops with a residual stronger
       than the wanted station. A bit-exact model rounds the same way, so no
       comparison shows it.
     - serious
     - The update is rounded with a 16-bit dither from a linear feedback shift
       register in each lane, which makes the rounding unbiased.
     - model check ``model/check_small_step.py`` and bit-exact comparison
   * - DR15
     - ``ring_rst_n`` alone cleared the core-side settings copy
       asynchronously, so a pass boundary near the assertion could load a mix
       of old and default bits, or a metastable one.
     - serious
     - ``ring_rst_n`` reaches the core through a two-stage synchronizer
       treated as data, and its synchronized level clears the copy
       synchronously. It must be low for two ``ring_clk`` periods.
     - ``ring_reset`` run and clock-domain crossing check

Review of the detector and evaluated-pass change
------------------------------------------------

The change of the side detectors to relative thresholds, with absent sides
evaluated in one pass of four, was reviewed in the same way against the
requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR16
     - The relative threshold used ``input_level``, which contains the
       opposite neighbour. With a wanted station of 1,000 or 300, an upper
       neighbour of 20,000 and a lower one of 3,000, the lower side was never
       reported present.
     - serious
     - Each side's reference removes the opposite neighbour's share of
       ``input_level`` and has a floor (rule as repaired in DR29). The
       lower side now turns on with a margin of 1.9 dB. A wanted-channel
       level was not chosen, because it needs its own filter and history
       reads in every pass. The remaining limits, including clipped inputs
       above a sum of 41,000, are stated in the specification.
     - ``model/check_detector.py``, neighbour sets and strong pairs
   * - DR17
     - The -11 dB skirt margin held only for the bench modulation. A wanted
       station with a 100 Hz to 1 kHz tone at 75 kHz deviation came within
       3.8 dB, and at 85 kHz it turned the sides on.
     - minor
     - The turn-on fraction is 3/16. Tones at 75 kHz and 85 kHz stay 5.1 dB
       and 1.2 dB below it, and the specification states coverage up to
       85 kHz and neighbours down to 10.7 dB below the wanted station.
     - ``model/check_detector.py``, tone sweep
   * - DR18
     - An absent side's level moved only once in four passes, so a
       neighbour with a margin of 2 dB took up to 118 samples to be
       reported.
     - minor
     - An evaluated pass of an absent side steps the level by ``>> 2``, and
       the specification gives the delay bound as a function of the margin.
       The nine neighbour sets turn on after 16 to 45 samples.
     - ``model/check_detector.py``, delay bound per neighbour
   * - DR19
     - With ``det_off`` above ``det_on``, a side turned on and off again in
       every evaluated pass, so the lanes never stopped.
     - minor
     - The core holds at ``min(det_off, det_on)``, and the interface states
       it.
     - ``freq_offset``, a ring write with ``det_off`` above ``det_on``
   * - DR20
     - The idle window of a skipped side (cycles 21 to 95) did not match the
       schedule, which places regeneration up to cycle 100, and the source of
       its zero reference was open.
     - minor
     - The window is 21 to 100, and the zero ``r_s(p+1)`` is forced by the
       present flag where it is written to the lanes.
     - bit-exact comparison in every run (after the RTL change)

Review of the clock plan
------------------------

The clock plan of the specification (Clocks and gating, from Clock tree to
SRAM clock advance) was reviewed in the same way, against the requirements
and the specification alone, with figures recomputed from the kit's Liberty
and technology files.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR21
     - The latency budget took 0.11 to 0.13 ns for a ``sg13g2_buf_16``
       level and 0.19 ns for a gate. Eight loads take 0.178 ns derated and
       the gate 0.22 to 0.24 ns, so the floor is 2.2 to 2.4 ns, not 1.7 to
       1.9 ns, and the built tree already stands near it.
     - serious
     - The budget table is rebuilt from Liberty per level, and the text
       says that the tree is within about 0.3 ns of its floor.
     - run ``tree-1``, per-branch table of ``make cts-report``
   * - DR22
     - The longest trunk is not 1,000 um: a die corner lies about 1,570 um
       from the hub, more round the SRAM strips. A buffer at 1,000 um costs
       about 0.07 ns there, and the distance should follow from the
       transition limit.
     - minor
     - The distance is derived from the transition (0.28 ns at 2,000 um),
       and the 1,000 um setting is kept for margin, with its cost stated.
     - routed clock transitions in sign-off
   * - DR23
     - Nothing forbade hanging an SRAM clock on a net below a fine-grained
       gate, which would stop the SRAM during the memory clear without a
       timing report showing it.
     - serious
     - The flow takes only nets reached from the root buffer through
       buffers alone (flow/sram_clock.tcl), and the specification says so.
     - netlist bench runs in sign-off (gate-level simulation of every case)
   * - DR24
     - The advance was not bounded. It is 0.25 to 0.41 ns at the slow corner
       and about half at the fast one, and paths into the SRAMs from other
       branches lose it from their setup.
     - minor
     - The range is stated, and those paths are left to sign-off timing,
       which times every SRAM input at both corners.
     - sign-off setup and hold at both corners
   * - DR25
     - Shortened padding chains end up to half a stage (about 50 ps) off,
       and cell-only padding does not follow wire delay over the corners
       (about 80 ps at the fast corner on a corner branch).
     - minor
     - Stated in the specification. The repair after the tree and the hold
       ECO on the extraction see both.
     - sign-off hold at the fast corner
   * - DR26
     - The fanout split after the tree adds one level (about 0.15 ns) to the
       split sinks only.
     - minor
     - Stated. The repair after the tree times it.
     - ``make cts-report``
   * - DR27
     - The derate pessimism figure was low (1.8 to 2.2 ns unshared give 0.33
       to 0.40 ns), and the hold pessimism of the grade's 4% clock derate was
       left out.
     - minor
     - Both figures are given.
     - none (a figure of the plan)
   * - DR28
     - The text named no skew limit, latency target or region positions, so
       the tree could not be rebuilt from it alone.
     - minor
     - None. The tree is built by the flow's scripts from the floorplan
       (flow/cts_pre.tcl, flow/cts_post.tcl, flow/sram_clock.tcl), and the
       specification gives their rules, not a second description of them.
     - run ``tree-1``

Review of the side-reference repair
-----------------------------------

The first side reference, ``input_level`` less 1.5625 times the opposite
level, turned the lower side on from the wanted station's skirt beside a
strong upper neighbour (DR29). The repaired rule of the specification (Per-pass
steps, step 5, and Detector thresholds) was reviewed in the same way, against
the requirements and the specification alone, with the reference model to
work the cases. The reviewer's cases are now in the detector check.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR29
     - A wanted station of 16,000 on a 1 kHz tone at 75 kHz with an upper
       neighbour of 16,000 on a 700 Hz tone turned the lower side on in 10%
       of passes. Two stations' magnitudes do not add in ``|x_i| + |x_q|``,
       so the reference fell to its floor.
     - serious
     - The reference is the lower of a bound and a line in the excess over
       the opposite share, with a floor of 3/8 of ``input_level``.
     - ``model/check_detector.py``, tone pairs; bench run ``strong_wanted``
   * - DR30
     - A present side far below a strong opposite neighbour that appears at
       once drops for 16 to 29 passes (upper 2,500 over a wanted 1,000, lower
       20,000, 7 of 8 runs), because ``input_level`` rises within 16 samples
       and the opposite level lags. With the opposite neighbour 16 samples
       late, the turn-on delay exceeds its bound (54 against 48 samples).
     - serious
     - None in this repair, which keeps the reference's timing. The
       specification states both limits and that rises over 300 samples
       cause neither.
     - ``model/check_detector.py``, printed and not judged
   * - DR31
     - The held ranges of 14.3 dB below the wanted station and 22.8 dB below
       the opposite neighbour were false. A neighbour fading over 900 samples
       drops at 13 dB and 22 dB, because a side level dips to 0.74 times the
       amplitude.
     - minor
     - The held ranges are measured and stated as 12.5 dB and 21 dB (20 dB
       with the opposite neighbour on a 100 Hz tone).
     - ``model/check_detector.py``, fades
   * - DR32
     - A side turns on with no neighbour when the input falls steeply. A
       wanted station of 16,000 on a 100 Hz tone switched off at once turns a
       side on in 8 of 8 runs, for up to 45 passes, from the channel
       filter's ringing.
     - minor
     - None in this repair. The specification states the limit and that a
       fade over 300 samples turns nothing on.
     - ``model/check_detector.py``, printed and not judged
   * - DR33
     - The text said that ``line`` lies above the wanted station's share. It
       lies at 0.6 to 0.7 of it, and the rails clip from a sum of 32,768,
       not 41,000.
     - minor
     - The text is corrected.
     - none (text)

Review of the peak-level reference
----------------------------------

The rule of DR29 set the floor at 3/8 of ``input_level`` and lost the reach
that release 1.2 stated (DR34). Release 1.4 replaced it with a peak-level
reference, ``max(min(peak_line, cap, ceiling), difference, input_level >>
2)`` with ``peak_line`` three quarters of the peak level's excess over ``t``,
and a hold-off of 32 passes after a core reset. That rule was reviewed
against the requirements and the specification alone, with the reference
model to work the cases, on other seeds than the detector check's. It missed
the pair figure in steady state (DR36), so release 1.5 uses the rule of DR29
again. Each row gives the failing case of the peak-level rule and the figure
with the present rule.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR34
     - Beside an upper neighbour of 20,000 over a wanted station of 1,000 or
       300, a lower neighbour of 1,700 was never reported, an upper
       neighbour of 10,000 under 32,767 was present in 46% of passes in one
       of four runs, and a lower neighbour of 3,000 appearing with an upper
       one of 20,000 took 35 to 41 samples. The floor of 3/8 of
       ``input_level`` set the thresholds under the strong neighbour.
     - serious
     - Not mended. Both rules that reached these figures missed the pair
       figure (DR36, DR51), so the present rule keeps the floor of 3/8, and
       the specification lists the figures as misses (1,700 never
       reported, 46% to 100%, 33 to 48 samples).
     - ``model/check_detector.py``, weak sides, which fail; bench run
       ``appear_vanish``, listed misses of the generator
   * - DR35
     - From the core reset, a wanted station of 10,000 with an upper
       neighbour of 10,000 turned the lower side on in passes 24 to 45
       (bench modulation) and 24 to 355 (tones). The channel filter's
       transient lifted the absent side while the peak level was still
       rising. 40 of 7,350 start-ups of the judged pairs failed.
     - serious
     - Withdrawn with the rule. The present rule has no hold-off, and its
       8,700 start-ups turn no side on.
     - ``model/check_detector.py --start-ups 200``, outside CI
   * - DR36
     - A wanted station of 16,000 with an upper neighbour of 24,000 or
       25,000, both on tones, turned the lower side on for 8 to 11 passes in
       steady state (seed 23000), and for 8 passes from pass 7,972 with seed
       35015. ``input_level`` ripples by about 5% at the stations' 200 kHz
       beat, and at the troughs ``cap`` fell to a quarter of
       ``input_level``.
     - serious
     - Withdrawn with the rule. The present rule turns no side on in these
       pairs or their conjugates (closest -1.4 to -1.6 dB).
     - ``model/check_detector.py``, beat pairs; bench run ``strong_wanted``
       (seed 23000)
   * - DR37
     - An upper neighbour of 10,000 under a wanted station of 32,767 was
       first reported at pass 296, and the same on the lower side at 380, in
       8 of 80 runs.
     - minor
     - The present rule reports it later: 60 of 80 runs hold it only after
       pass 200, and 4 not by pass 1,200. The specification states it.
     - ``model/check_detector.py``, printed and not judged
   * - DR38
     - Over 200 and 1,000 start-ups, the closest approach of a side to its
       turn-on threshold under a lone wanted station on tones was -2.5 dB at
       75 kHz and -0.2 dB at 85 kHz, not -4.8 dB and -1.2 dB.
     - minor
     - With the present rule, 1,800 and 2,997 start-ups on other seeds come
       within -2.9 dB and -0.7 dB (the peak-level rule -2.5 dB and -0.3 dB
       on the same inputs). The specification states the 85 kHz limit.
     - the specification, Detector thresholds
   * - DR39
     - A lower neighbour of 1,700 beside an upper one of 20,000 was reported
       up to 73 samples after a wanted station of 16,000 drops to 1,000.
     - minor
     - With the present rule that side lies beyond the reach (DR34) and is
       reported in 6 of 32 runs. One of 2,000 beside 15,000 is reported 15
       to 39 samples after 24,000 drops.
     - ``model/check_detector.py``, printed and not judged
   * - DR40
     - With the bench modulation at 85 kHz peak deviation on both stations,
       wanted 10,000 with an upper neighbour of 10,000 turned the lower side
       on in 34 passes. Pairs came within 2.1 dB of the threshold at 80 kHz.
     - minor
     - The present rule comes within 2.1 dB at 80 kHz and turns the other
       side on at 85 kHz, for example wanted 10,000 with 15,000. The
       specification states the pair figure at 75 kHz and the limit of
       about 80 kHz.
     - the specification, Detector thresholds
   * - DR41
     - Noise alone of 600 LSB per rail turned the sides on in 129 passes of
       12,000, because the relative threshold follows the noise.
     - minor
     - The specification states that ``det_on`` must stay above a side's
       noise level. Over eight other seeds at 600 LSB neither rule turns a
       side on, and the review's seeds were not rerun.
     - the specification, Detector thresholds
   * - DR42
     - A neighbour 10.5 dB below a wanted station of 16,000 and 20 kHz off
       its nominal offset dropped in passes 1,014 to 1,071, because the
       frequency loop pulls it in slowly and it stays off the filter's
       centre.
     - minor
     - The present rule drops in the same runs. The specification states
       that the ranges hold for neighbours within about 5 kHz of their
       nominal offsets.
     - the specification, Detector thresholds

Faults of the peak-level reference and review of the peak-excess reference
--------------------------------------------------------------------------

The peak-level reference also made three figures worse than release 1.2 or
1.3 had given them (DR43 to DR45). A peak-excess reference replaced it in
development: ``peak_line`` twice the excess of the peak level over 17/16 of
``input_level``, ``cap`` with 19/64 of ``input_level``, ``ceiling`` 7/8 of
it and no hold-off, and then a faster rise of the peak level in the first 64
passes. Two reviews of it against the specification, with the reference
model, found the faults DR46 to DR51, the last of them in steady state, so it
was not released. Each row gives the figure with the present rule.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR43
     - An upper neighbour of 20,000 and a lower one of 3,000 appearing
       together over a wanted station of 1,000 or 300 turned the lower side
       on after 24 to 31 samples with the peak-level rule, 13 of 208 runs
       later than 29 (release 1.2: 22 to 29).
     - serious
     - Not mended (DR34). The present rule takes 33 to 48 samples, listed
       as a miss.
     - ``model/check_detector.py``, weak sides, which fail
   * - DR44
     - Neighbours present from the core reset (upper 12,000 and lower 8,000
       over 3,000) turned on after 32 samples with the peak-level rule,
       against a delay bound of 28 samples for the upper side, because of
       its hold-off.
     - minor
     - The present rule has no hold-off. They turn on after 16 to 20
       samples.
     - ``model/check_detector.py``, neighbours from the core reset
   * - DR45
     - Pairs above a sum of 41,000 turned the other side on in up to 50% of
       passes with the peak-level rule (wanted 32,767 with a neighbour of
       30,000 on either side, eight seeds, passes from 150), not the 30%
       stated, and in up to 14% with a wanted station of 24,000.
     - minor
     - The present rule gives up to 9% and 14% on the same inputs, as stated
       in the specification.
     - ``model/check_detector.py``, clipped pairs, printed and not judged
   * - DR46
     - With the first peak-excess rule, near-equal tone pairs inside the
       stated range turned the other side on from the core reset: wanted
       19,691 on 100 Hz with a lower neighbour of 21,230 on 700 Hz (seed
       291686) for 9 passes from pass 36, and wanted 17,569 on 400 Hz with an
       upper 14,439 (seed 726589) for 22 passes from pass 24.
     - serious
     - The faster rise in the first 64 passes removed them, and the present
       rule turns no side on in either pair.
     - ``model/check_detector.py``, tone pairs
   * - DR47
     - Without a hold-off, four more such pairs turned the other side on
       between passes 20 and 28 after the core reset (seeds 317886, 147668,
       52033 and 638048, and 8337 with the neighbour on 1 kHz).
     - serious
     - As DR46. The present rule turns no side on in them.
     - ``model/check_detector.py``, tone pairs
   * - DR48
     - With both stations on 100 Hz tones, wanted 20,000 with an upper
       neighbour of 19,671 (seed 59678) turned the lower side on for 28
       passes from pass 5,536 with the peak-excess rule. The peak-level
       rule turned a side on in another pair with the neighbour on 100 Hz
       (seed 587154).
     - minor
     - The stated range has the neighbour on 700 Hz. The present rule turns
       no side on in either pair.
     - ``model/check_detector.py``, tone pairs, printed and not judged
   * - DR49
     - After a wanted station dropped at once, the peak-excess rule reported
       a lower 1,700 beside an upper 20,000 after 162 samples in one seed
       (seed 48226 of the check's drop signals), against 15 to 73 in the
       check's runs.
     - minor
     - Withdrawn with the rule. With the present rule that side lies beyond
       the reach (DR34, DR39).
     - ``model/check_detector.py``, printed and not judged
   * - DR50
     - The appearing pair of DR43 turned the lower side on after 30 samples
       in some seeds with the peak-level and the peak-excess rules (seed
       7405, from sample 402), and an upper neighbour of 1,500 alone over
       3,000 after 30 samples, as with release 1.2's rule.
     - minor
     - The present rule misses the appearing pair's figure (DR43). The lone
       1,500 turns on after 23 to 32 samples over 192 runs, as stated.
     - ``model/check_detector.py``, printed and not judged
   * - DR51
     - With the peak-excess rule, also with its faster start, tone pairs far
       below a sum of 41,000 turned the other side on in steady state:
       wanted 18,916 on 1 kHz with an upper neighbour of 10,235 on 700 Hz
       (seed 965414) in 38 passes from pass 7,292, and wanted 15,352 on 1 kHz
       with a lower neighbour of 8,383 (seed 59510) in 34 passes from pass
       648. The faster start also delayed a lower neighbour of 3,000 beside
       an upper 20,000 from the core reset to 40 samples, against a bound of
       36.
     - serious
     - The peak-excess rule was not released, and release 1.5 uses the rule
       of DR29, which turns no side on in these pairs (closest -3.3 and -6.1
       dB).
     - ``model/check_detector.py``, tone pairs
