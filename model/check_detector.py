#!/usr/bin/env python3
# Side detector check

import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acc_model as model  # noqa: E402
import make_cases as cases  # noqa: E402

SAMPLE_RATE = cases.SAMPLE_RATE
WANTED_LEVELS = [4000, 6000, 8000, 10000, 12000, 16000, 20000, 24000, 28000, 32767]
SEEDS = 8
SAMPLES = 1500
APPEAR = 400
SETTLE = 150
START_UP = 100

# Tones on a wanted station alone, judged up to the covered deviation
TONE_HZ = [100, 400, 1000]
TONE_WANTED = [8000, 16000, 32767]
TONE_DEVIATIONS = [75e3, 85e3, 90e3, 95e3]
COVERED_DEVIATION = 85e3
TONE_SEEDS = 3

# Strong wanted station with an upper neighbour and no lower one
PAIR_WANTED = [10000, 16000, 24000, 32767]
PAIR_UPPER = [5000, 10000, 15000, 20000, 25000, 30000]
PAIR_SEEDS = 4
PAIR_JUDGED_SUM = 41000

# The same pairs with single tones at the broadcast peak deviation, the neighbour on a tone of its own
PAIR_TONE_HZ = [100, 400, 1000]
PAIR_NEIGHBOUR_TONE_HZ = 700
PAIR_TONE_DEVIATION = 75e3
PAIR_TONE_SEEDS = 2

# Fades, steps and appearances, printed as limits and not judged
CHANGE_SEEDS = 8
FADE_START = 800
FADE_LENGTH = 900
FADE_COUNT = 3500
HELD_WANTED_DB = [12.5, 13.0, 14.0]
HELD_OPPOSITE_DB = [20.0, 21.0, 22.0, 23.0, 24.0, 25.0]
HELD_OPPOSITE_TONE_DB = [19.0, 20.0, 21.0, 22.0, 23.0, 24.0]
HELD_OPPOSITE_TONE_SEEDS = 3
APPEAR_AT = 1000
STEP_AT = 1500
STAGGER = 16
CHANGE_RAMPS = [0, 300]

# Weak sides that must be reported: a lower neighbour far below a strong upper one, an upper neighbour
# 10.3 dB below a full-scale wanted station, and both neighbours appearing together
WEAK_SEEDS = 4
WEAK_SAMPLES = 1200
WEAK_FROM = 200
WEAK_SHARE = 0.99
APPEAR_SAMPLES = 700
APPEAR_DELAY = 29
APPEAR_SEEDS = 26

# Pairs on tones whose beat once turned the other side on in steady state: carrier and tone phases from
# the seed, wanted and upper amplitudes, and samples; each also conjugated, and with other noise draws
BEAT_PAIRS = [(23000, 16000, 24000, 1500), (23000, 16000, 25000, 1500), (35015, 16000, 24000, 8400)]
BEAT_NOISE_DRAWS = 4

# Tone pairs that turned the other side on with other reference rules: seed, wanted, neighbour, wanted and
# neighbour tones, whether the neighbour is below, and samples. Pairs with the neighbour on another tone than
# PAIR_NEIGHBOUR_TONE_HZ lie outside the stated range and are printed only.
REVIEW_PAIRS = [(291686, 19691, 21230, 100, 700, True, 8400), (317886, 13090, 13276, 100, 700, False, 1500),
                (726589, 17569, 14439, 400, 700, False, 8400), (147668, 22725, 17892, 100, 700, False, 8400),
                (52033, 19043, 11486, 1000, 700, True, 8400), (638048, 22703, 11240, 400, 700, True, 8400),
                (59678, 20000, 19671, 100, 100, False, 8400), (886676, 24000, 13942, 400, 100, False, 8400),
                (8337, 16000, 9120, 100, 1000, True, 8400), (587154, 19278, 21722, 1000, 100, True, 8400),
                (965414, 18916, 10235, 1000, 700, False, 8400), (59510, 15352, 8383, 1000, 700, True, 8400)]

# Slowest reports over more seeds, printed and not judged
SLOW_SEEDS = 48
LATE_SEEDS = 80

# Pairs whose sum clips the rails, with the neighbour on either side, printed and not judged
CLIPPED_PAIRS = [(32767, 30000), (24000, 30000)]
CLIPPED_SEEDS = 8

# Start-ups of the judged pairs over many seeds, run on request
START_UP_SEED = 30000
START_UP_TONE_SEEDS = 30

# Wanted station dropping at once, with a neighbour that is then reported
DROP_AT = 1000
DROP_SEEDS = 32

# Weakest neighbour, against the wanted station, that must be reported within its delay bound
WEAK_RANGE_DB = -10.0
DELAY_FILL = 24

# Neighbours switched on at sample APPEAR, with the wanted amplitude
NEIGHBOURS = [
    ("upper 12,000 with lower 8,000", dict(wanted=3000, upper=12000, lower=8000)),
    ("upper 10,000 alone", dict(wanted=3000, upper=10000)),
    ("lower 8,000 alone", dict(wanted=3000, lower=8000)),
    ("+205 kHz and -203 kHz", dict(wanted=3000, upper=12000, lower=8000, upper_hz=205e3, lower_hz=-203e3)),
    ("upper 40,000 with lower 30,000", dict(wanted=3000, upper=40000, lower=30000)),
    ("upper 10,000 with lower 2,500", dict(wanted=3000, upper=10000, lower=2500)),
    ("upper 1,500 alone", dict(wanted=3000, upper=1500)),
    ("upper 20,000 with lower 3,000", dict(wanted=1000, upper=20000, lower=3000)),
    ("upper 20,000 with lower 3,000, weak wanted", dict(wanted=300, upper=20000, lower=3000)),
]


def absolute_detect(level, was_present, settings, reference):
    if was_present:
        return level >= settings.det_off * 64
    return level > settings.det_on * 64


def use_absolute_rule():
    # Judge the thresholds alone, evaluated in every pass, as the front end first had them
    model.detect = absolute_detect
    model.EVALUATE_PASSES = 1
    model.ABSENT_SHIFT = model.PRESENT_SHIFT


def on_threshold(settings, reference):
    if model.detect is absolute_detect:
        return settings.det_on * 64
    return max(settings.det_on * 64, model.on_threshold(reference))


def decibels(ratio):
    return 20 * math.log10(ratio)


def tone_station(rng, count, amplitude, tone_hz, deviation, offset_hz=0.0):
    time_axis = np.arange(count) / SAMPLE_RATE
    frequency = offset_hz + deviation * np.sin(2 * np.pi * tone_hz * time_axis + rng.uniform(0, 2 * np.pi))
    phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * np.cumsum(frequency) / SAMPLE_RATE
    return amplitude * np.exp(1j * phase)


def signal(seed, wanted, upper=0, lower=0, upper_hz=200e3, lower_hz=-200e3, appear=0, count=SAMPLES,
           tone=None, upper_tone=None):
    rng = np.random.default_rng(seed)
    if tone:
        station = tone_station(rng, count, wanted, *tone)
    else:
        station = cases.fm_station(rng, count, 0.0, wanted)
    neighbours = np.zeros(count, complex)
    if upper and upper_tone:
        neighbours += tone_station(rng, count, upper, *upper_tone, offset_hz=upper_hz)
    elif upper:
        neighbours += cases.fm_station(rng, count, upper_hz, upper)
    if lower:
        neighbours += cases.fm_station(rng, count, lower_hz, lower)
    neighbours[:appear] = 0
    return cases.quantize(station + neighbours + cases.noise(rng, count))


def run_front_end(samples, settings):
    datapath = model.Datapath()
    rows = []
    for x_i, x_q in samples:
        _, _, front = datapath.run_front_end(x_i, x_q, settings)
        datapath.pass_index += 1
        rows.append((datapath.input_level, front["upper"], front["lower"]))
    return rows


def false_trips(rows, settings, names=("upper", "lower")):
    # Count passes with a side on, and the closest approach of an absent evaluated side
    trips = {name: 0 for name in names}
    closest = {name: 0.0 for name in names}
    for _, upper, lower in rows:
        for name, front in (("upper", upper), ("lower", lower)):
            if name not in names:
                continue
            trips[name] += front["present"]
            if front["evaluated"] and not front["present"]:
                closest[name] = max(closest[name], front["level"] / on_threshold(settings, front["reference"]))
    return trips, closest


def check_wanted(settings, relative):
    print(f"wanted station alone: {len(WANTED_LEVELS)} levels from {WANTED_LEVELS[0]} to "
          f"{WANTED_LEVELS[-1]}, {SEEDS} seeds, {SAMPLES} samples each", flush=True)
    failures = 0
    closest = 0.0
    settled = 0.0
    for wanted in WANTED_LEVELS:
        tripped = {"upper": 0, "lower": 0}
        for seed in range(SEEDS):
            rows = run_front_end(signal(1000 + seed, wanted), settings)
            trips, near = false_trips(rows, settings)
            _, near_settled = false_trips(rows[START_UP:], settings)
            for name in trips:
                tripped[name] += trips[name]
            closest = max(closest, *near.values())
            settled = max(settled, *near_settled.values())
        failures += tripped["upper"] + tripped["lower"]
        print(f"  wanted {wanted:6d}: upper on in {tripped['upper']} passes, lower on in "
              f"{tripped['lower']} passes", flush=True)
    print(f"FIGURE detector_margin_db {decibels(closest):.1f} (highest level of an absent side against "
          f"its present threshold, no neighbour, start-up included)")
    print(f"FIGURE detector_settled_margin_db {decibels(settled):.1f} (the same from sample {START_UP})")
    if relative and closest >= 1:
        failures += 1
    return failures


def check_tones(settings):
    print(f"tone-modulated wanted station alone: {TONE_HZ} Hz at {[int(d / 1e3) for d in TONE_DEVIATIONS]} "
          f"kHz deviation, wanted {TONE_WANTED}, {TONE_SEEDS} seeds, one period of 100 Hz", flush=True)
    failures = 0
    count = int(SAMPLE_RATE / min(TONE_HZ)) + START_UP
    for deviation in TONE_DEVIATIONS:
        judged = deviation <= COVERED_DEVIATION
        closest = 0.0
        for tone_hz in TONE_HZ:
            tripped = 0
            near_tone = 0.0
            for wanted in TONE_WANTED:
                for seed in range(TONE_SEEDS):
                    rows = run_front_end(signal(3000 + seed, wanted, count=count, tone=(tone_hz, deviation)),
                                         settings)
                    trips, near = false_trips(rows, settings)
                    tripped += trips["upper"] + trips["lower"]
                    near_tone = max(near_tone, *near.values())
            closest = max(closest, near_tone)
            if judged:
                failures += tripped
            print(f"  {deviation / 1e3:.0f} kHz, {tone_hz:4d} Hz: sides on in {tripped} passes, closest "
                  f"{decibels(near_tone):.1f} dB{'' if judged else ' (not judged)'}", flush=True)
        print(f"FIGURE tone_margin_db_{deviation / 1e3:.0f}k {decibels(closest):.1f} (highest level of an "
              f"absent side against its present threshold)")
    return failures


def check_pairs(settings):
    failures = 0
    closest = {}
    modulations = [("bench modulation", None, None, PAIR_SEEDS, SAMPLES)]
    neighbour_tone = (PAIR_NEIGHBOUR_TONE_HZ, PAIR_TONE_DEVIATION)
    for tone_hz in PAIR_TONE_HZ:
        count = max(SAMPLES, int(SAMPLE_RATE / tone_hz) + START_UP)
        modulations.append((f"{tone_hz} Hz tone", (tone_hz, PAIR_TONE_DEVIATION), neighbour_tone,
                            PAIR_TONE_SEEDS, count))
    for label, tone, upper_tone, seeds, count in modulations:
        print(f"strong wanted station with an upper neighbour and no lower one, {label}: wanted {PAIR_WANTED}, "
              f"upper {PAIR_UPPER}, {seeds} seeds, {count} samples", flush=True)
        closest[label] = 0.0
        for wanted in PAIR_WANTED:
            texts = []
            for upper in PAIR_UPPER:
                tripped = 0
                upper_on = 0
                for seed in range(seeds):
                    rows = run_front_end(signal(4000 + seed, wanted, upper=upper, count=count, tone=tone,
                                                upper_tone=upper_tone), settings)
                    trips, near = false_trips(rows, settings, names=("lower",))
                    tripped += trips["lower"]
                    upper_on += sum(row[1]["present"] for row in rows[SETTLE:])
                share = upper_on / (seeds * (count - SETTLE))
                expected = decibels(upper / wanted) >= WEAK_RANGE_DB
                # Judge false trips only below the stated sum, because above it the rails clip
                judged = wanted + upper <= PAIR_JUDGED_SUM
                if judged:
                    failures += tripped
                    closest[label] = max(closest[label], near["lower"])
                if expected and share < 1:
                    failures += 1
                texts.append(f"{upper}: lower {tripped}{'' if judged else ' (clipped, not judged)'}, "
                             f"upper {100 * share:.0f}%")
            print(f"  wanted {wanted:6d}, upper " + ", ".join(texts), flush=True)
    print(f"FIGURE pair_margin_db {decibels(closest[modulations[0][0]]):.1f} (highest lower-side level against "
          f"its present threshold, start-up included, sum of amplitudes up to {PAIR_JUDGED_SUM}, bench modulation)")
    tones = max(closest[label] for label, *_ in modulations[1:])
    print(f"FIGURE pair_tone_margin_db {decibels(tones):.1f} (the same with {PAIR_TONE_HZ} Hz tones at "
          f"{PAIR_TONE_DEVIATION / 1e3:.0f} kHz deviation and the neighbour on {PAIR_NEIGHBOUR_TONE_HZ} Hz)")
    return failures


def stations_signal(seed, count, stations):
    # Each station is (offset in Hz, amplitude or envelope, tone or None)
    rng = np.random.default_rng(seed)
    total = np.zeros(count, complex)
    for offset_hz, amplitude, tone in stations:
        if tone:
            total += tone_station(rng, count, amplitude, *tone, offset_hz=offset_hz)
        else:
            total += cases.fm_station(rng, count, offset_hz, amplitude)
    return cases.quantize(total + cases.noise(rng, count))


def fade(count, begin, end, start=FADE_START, length=FADE_LENGTH):
    index = np.arange(count)
    envelope = np.full(count, float(begin))
    ramp = (index >= start) & (index < start + length)
    envelope[ramp] = begin + (end - begin) * 0.5 * (1 - np.cos(np.pi * (index[ramp] - start) / length))
    envelope[index >= start + length] = end
    return envelope


def dropped_runs(settings, seeds, count, base_seed, column, stations, after=START_UP):
    runs = 0
    passes = 0
    for seed in range(seeds):
        rows = run_front_end(stations_signal(base_seed + seed, count, stations), settings)
        off = sum(1 - row[column]["present"] for row in rows[after:])
        runs += off > 0
        passes += off
    return runs, passes


def held_limit(label, levels_db, trial):
    held = None
    for level_db in levels_db:
        runs, passes, seeds = trial(level_db)
        print(f"  {label} fades to {level_db:.1f} dB below: dropped in {runs} of {seeds} runs, {passes} passes off",
              flush=True)
        if runs == 0:
            held = level_db
    return held


def check_changes(settings):
    print(f"fades over {FADE_LENGTH} samples from sample {FADE_START}, appearances and steps, bench modulation "
          f"unless a tone is named, printed and not judged", flush=True)
    wanted = 16000

    def own_fade(level_db, offset_hz, column):
        end = wanted * 10 ** (-level_db / 20)
        stations = [(0.0, wanted, None), (offset_hz, fade(FADE_COUNT, 8000, end), None)]
        runs, passes = dropped_runs(settings, CHANGE_SEEDS, FADE_COUNT, 9900, column, stations)
        return runs, passes, CHANGE_SEEDS

    upper = held_limit("upper neighbour under a wanted station of 16,000", HELD_WANTED_DB,
                       lambda level_db: own_fade(level_db, 200e3, 1))
    lower = held_limit("lower neighbour under a wanted station of 16,000", HELD_WANTED_DB,
                       lambda level_db: own_fade(level_db, -200e3, 2))
    print(f"FIGURE held_below_wanted_db {min(upper or 0, lower or 0):.1f} (deepest fade below the wanted station "
          f"held in every run, both sides)")

    def floor_fade(level_db, tone, seeds):
        # Run a tone for one period after the fade
        count = FADE_START + FADE_LENGTH + int(SAMPLE_RATE / tone[0]) if tone else FADE_COUNT
        opposite = 20000
        end = opposite * 10 ** (-level_db / 20)
        stations = [(0.0, 1000, None), (200e3, fade(count, 4000, end), None), (-200e3, opposite, tone)]
        runs, passes = dropped_runs(settings, seeds, count, 9800, 1, stations)
        return runs, passes, seeds

    floor = held_limit("upper neighbour under a lower one of 20,000", HELD_OPPOSITE_DB,
                       lambda level_db: floor_fade(level_db, None, CHANGE_SEEDS))
    floor_tone = held_limit("the same, lower one on a 100 Hz tone at 75 kHz", HELD_OPPOSITE_TONE_DB,
                            lambda level_db: floor_fade(level_db, (100, 75e3), HELD_OPPOSITE_TONE_SEEDS))
    print(f"FIGURE held_below_opposite_db {floor or 0:.1f} (deepest fade below the opposite neighbour held in "
          f"every run)")
    print(f"FIGURE held_below_opposite_tone_db {floor_tone or 0:.1f} (the same with the opposite neighbour on a "
          f"100 Hz tone)")

    # Switch a strong opposite neighbour on under a present side, at once and over a ramp
    for ramp in CHANGE_RAMPS:
        count = APPEAR_AT + ramp + 900
        runs = 0
        lengths = []
        for seed in range(CHANGE_SEEDS):
            start = APPEAR_AT + seed
            envelope = 20000 * fade(count, 0.0, 1.0, start, ramp) if ramp else \
                np.where(np.arange(count) >= start, 20000.0, 0.0)
            rows = run_front_end(stations_signal(9300 + seed, count, [(0.0, 1000, None), (200e3, 2500, None),
                                                                      (-200e3, envelope, None)]), settings)
            off = [index for index in range(start, count) if not rows[index][1]["present"]]
            runs += bool(off)
            if off:
                lengths.append(len(off))
        print(f"  upper neighbour of 2,500 over a wanted station of 1,000 when a lower one of 20,000 appears over "
              f"{ramp} samples: dropped in {runs} of {CHANGE_SEEDS} runs, for {min(lengths, default=0)} to "
              f"{max(lengths, default=0)} passes", flush=True)
        print(f"FIGURE appear_drop_runs_{ramp} {runs} (of {CHANGE_SEEDS})")

    # Switch the opposite neighbour on after this side's
    delays = []
    for seed in range(CHANGE_SEEDS):
        start = APPEAR_AT + seed
        count = start + 600
        index = np.arange(count)
        lower = np.where(index >= start, 3000.0, 0.0)
        upper = np.where(index >= start + STAGGER, 20000.0, 0.0)
        rows = run_front_end(stations_signal(2000 + seed, count, [(0.0, 1000, None), (200e3, upper, None),
                                                                  (-200e3, lower, None)]), settings)
        on = [row_index for row_index in range(start, count) if rows[row_index][2]["present"]]
        delays.append(on[0] - start if on else None)
    print(f"  lower neighbour of 3,000 over a wanted station of 1,000, an upper one of 20,000 appearing "
          f"{STAGGER} samples later: lower on after {delays} samples", flush=True)

    check_drops(settings)

    # Switch the wanted station off, at once and over a ramp
    for ramp in CHANGE_RAMPS:
        runs = 0
        longest = 0
        for seed in range(CHANGE_SEEDS):
            start = STEP_AT + 37 * seed
            count = start + ramp + 400
            envelope = wanted * fade(count, 1.0, 0.0, start, ramp) if ramp else \
                np.where(np.arange(count) < start, float(wanted), 0.0)
            rows = run_front_end(stations_signal(9400 + seed, count, [(0.0, envelope, (100, 75e3))]), settings)
            on = sum(row[1]["present"] + row[2]["present"] for row in rows[start:])
            runs += on > 0
            longest = max(longest, on)
        print(f"  wanted station of 16,000 on a 100 Hz tone at 75 kHz switched off over {ramp} samples: a side on "
              f"in {runs} of {CHANGE_SEEDS} runs, for up to {longest} passes", flush=True)
        print(f"FIGURE step_off_runs_{ramp} {runs} (of {CHANGE_SEEDS})")


def start_up(job):
    # Run one pair from the core reset and count the passes with the opposite side on
    kind, wanted, neighbour, seed, tone_hz = job
    settings = model.Settings(model.DEFAULT_SETTINGS)
    if kind == "tone":
        count = max(SAMPLES, int(SAMPLE_RATE / tone_hz) + START_UP)
        samples = signal(START_UP_SEED + seed, wanted, upper=neighbour, count=count, tone=(tone_hz, PAIR_TONE_DEVIATION),
                         upper_tone=(PAIR_NEIGHBOUR_TONE_HZ, PAIR_TONE_DEVIATION))
        column = 2
    elif kind == "tone_lower":
        count = max(SAMPLES, int(SAMPLE_RATE / tone_hz) + START_UP)
        samples = beat_signal(START_UP_SEED + seed, wanted, neighbour, count, 0, True, (tone_hz, PAIR_NEIGHBOUR_TONE_HZ))
        column = 1
    elif kind == "upper":
        samples = signal(START_UP_SEED + seed, wanted, upper=neighbour)
        column = 2
    else:
        samples = signal(START_UP_SEED + seed, wanted, lower=neighbour)
        column = 1
    rows = run_front_end(samples, settings)
    return job, sum(row[column]["present"] for row in rows)


def check_start_ups(seeds, tone_seeds, processes):
    jobs = []
    for wanted in PAIR_WANTED:
        for neighbour in PAIR_UPPER:
            if wanted + neighbour > PAIR_JUDGED_SUM:
                continue
            jobs += [("upper", wanted, neighbour, seed, None) for seed in range(seeds)]
            jobs += [("lower", wanted, neighbour, seed, None) for seed in range(seeds)]
            jobs += [(kind, wanted, neighbour, seed, tone_hz) for kind in ("tone", "tone_lower")
                     for tone_hz in PAIR_TONE_HZ for seed in range(tone_seeds)]
    print(f"start-ups of every judged pair: {seeds} seeds of the bench modulation with the neighbour on each side, "
          f"{tone_seeds} seeds of each tone, {len(jobs)} runs on {processes} processes", flush=True)
    with Pool(processes) as pool:
        results = pool.map(start_up, jobs, chunksize=8)
    failed = [(job, passes) for job, passes in results if passes]
    for (kind, wanted, neighbour, seed, tone_hz), passes in failed[:20]:
        print(f"  FAIL {kind} {wanted} with {neighbour}, seed {START_UP_SEED + seed}"
              f"{f', {tone_hz} Hz' if tone_hz else ''}: other side on in {passes} passes", flush=True)
    print(f"FIGURE start_up_false_runs {len(failed)} (of {len(jobs)})")
    return len(failed)


def check_weak_sides(settings):
    print(f"weak sides, bench modulation, {WEAK_SEEDS} seeds", flush=True)
    failures = 0
    for wanted in (1000, 300):
        shares = []
        for seed in range(WEAK_SEEDS):
            rows = run_front_end(stations_signal(7100 + seed, WEAK_SAMPLES, [(0.0, wanted, None), (200e3, 20000, None),
                                                                             (-200e3, 1700, None)]), settings)
            judged = rows[WEAK_FROM:]
            shares.append(sum(row[2]["present"] for row in judged) / len(judged))
        failures += sum(share < 1 for share in shares)
        print(f"  lower 1,700 beside upper 20,000 over a wanted station of {wanted:,}: lower on in "
              f"{100 * min(shares):.1f}% to {100 * max(shares):.1f}% of passes from {WEAK_FROM}", flush=True)
    shares = []
    for seed in range(WEAK_SEEDS):
        rows = run_front_end(stations_signal(7200 + seed, WEAK_SAMPLES, [(0.0, 32767, None), (200e3, 10000, None)]),
                             settings)
        judged = rows[WEAK_FROM:]
        shares.append(sum(row[1]["present"] for row in judged) / len(judged))
    failures += sum(share < WEAK_SHARE for share in shares)
    print(f"  upper 10,000 under a wanted station of 32,767: upper on in {100 * min(shares):.1f}% to "
          f"{100 * max(shares):.1f}% of passes from {WEAK_FROM}", flush=True)
    print(f"FIGURE weak_upper_share {100 * min(shares):.1f} (percent of passes, upper 10,000 under 32,767)")
    for wanted in (1000, 300):
        delays = []
        for seed in range(APPEAR_SEEDS):
            for start in range(APPEAR, APPEAR + 4):
                index = np.arange(APPEAR_SAMPLES)
                stations = [(0.0, wanted, None), (200e3, np.where(index >= start, 20000.0, 0.0), None),
                            (-200e3, np.where(index >= start, 3000.0, 0.0), None)]
                rows = run_front_end(stations_signal(7300 + seed, APPEAR_SAMPLES, stations), settings)
                on = [row_index for row_index in range(start, APPEAR_SAMPLES) if rows[row_index][2]["present"]]
                held = on and all(rows[row_index][2]["present"] for row_index in range(on[0], APPEAR_SAMPLES))
                delays.append(on[0] - start if held else None)
        late = sum(delay is None or delay > APPEAR_DELAY for delay in delays)
        failures += late
        shown = [delay for delay in delays if delay is not None]
        print(f"  upper 20,000 and lower 3,000 appearing together over a wanted station of {wanted:,}, "
              f"{len(delays)} runs: lower on after {min(shown, default=0)} to {max(shown, default=0)} samples, "
              f"{late} later than {APPEAR_DELAY} or never held", flush=True)
    return failures


def beat_signal(seed, wanted, upper, count, draw, conjugate, tones=(100, PAIR_NEIGHBOUR_TONE_HZ)):
    # Carrier and tone phases come from the seed, and the noise from its own draw
    rng = np.random.default_rng(seed)
    stations = tone_station(rng, count, wanted, tones[0], PAIR_TONE_DEVIATION)
    stations += tone_station(rng, count, upper, tones[1], PAIR_TONE_DEVIATION, offset_hz=200e3)
    noise_rng = rng if draw == 0 else np.random.default_rng([seed, draw])
    total = stations + cases.noise(noise_rng, count)
    return cases.quantize(np.conj(total) if conjugate else total)


def check_beat_pairs(settings):
    print(f"pairs on tones at the stations' beat, wanted on 100 Hz and the neighbour on "
          f"{PAIR_NEIGHBOUR_TONE_HZ} Hz, each conjugated, {BEAT_NOISE_DRAWS} noise draws", flush=True)
    failures = 0
    for seed, wanted, upper, count in BEAT_PAIRS:
        for conjugate in (False, True):
            neighbour, other, column = ("lower", "upper", 1) if conjugate else ("upper", "lower", 2)
            trips = []
            closest = 0.0
            for draw in range(BEAT_NOISE_DRAWS):
                rows = run_front_end(beat_signal(seed, wanted, upper, count, draw, conjugate), settings)
                trips.append(sum(row[column]["present"] for row in rows))
                _, near = false_trips(rows, settings, names=(other,))
                closest = max(closest, near[other])
            failures += sum(trips)
            print(f"  seed {seed}, wanted {wanted:,} with {neighbour} {upper:,}, {count} samples: {other} on in "
                  f"{trips} passes, closest {decibels(closest):.1f} dB", flush=True)
    print("tone pairs from the core reset that turned the other side on with other rules", flush=True)
    for seed, wanted, neighbour, wanted_hz, neighbour_hz, below, count in REVIEW_PAIRS:
        rows = run_front_end(beat_signal(seed, wanted, neighbour, count, 0, below, (wanted_hz, neighbour_hz)), settings)
        other, column = ("upper", 1) if below else ("lower", 2)
        on = [index for index, row in enumerate(rows) if row[column]["present"]]
        judged = neighbour_hz == PAIR_NEIGHBOUR_TONE_HZ
        if judged:
            failures += len(on)
        print(f"  seed {seed}, wanted {wanted:,} on {wanted_hz} Hz with {'lower' if below else 'upper'} {neighbour:,} "
              f"on {neighbour_hz} Hz: {other} on in {len(on)} passes{f' from pass {on[0]}' if on else ''}"
              f"{'' if judged else ' (not judged)'}", flush=True)
    return failures


def check_slow_reports(settings):
    print("slowest reports, bench modulation, printed and not judged", flush=True)
    delays = []
    for seed in range(SLOW_SEEDS):
        for appear in range(APPEAR, APPEAR + 4):
            rows = run_front_end(signal(12000 + seed, 3000, upper=1500, appear=appear), settings)
            on = [index for index, row in enumerate(rows) if row[1]["present"]]
            delays.append(on[0] - appear if on else None)
    shown = [delay for delay in delays if delay is not None]
    print(f"  upper 1,500 alone over 3,000, {len(delays)} runs: upper on after {min(shown)} to {max(shown)} samples, "
          f"{delays.count(None)} runs never", flush=True)
    held = []
    for seed in range(LATE_SEEDS):
        rows = run_front_end(stations_signal(11000 + seed, WEAK_SAMPLES, [(0.0, 32767, None), (200e3, 10000, None)]),
                             settings)
        off = [index for index, row in enumerate(rows) if not row[1]["present"]]
        held.append(off[-1] + 1 if off else 0)
    late = sorted(first for first in held if first > WEAK_FROM)
    print(f"  upper 10,000 under a wanted station of 32,767 from the core reset, {LATE_SEEDS} runs: held from pass "
          f"{WEAK_FROM} or earlier in {LATE_SEEDS - len(late)}, from passes {late} in the others", flush=True)


def check_clipped_pairs(settings):
    print(f"pairs that clip the rails, bench modulation, {CLIPPED_SEEDS} seeds, neighbour on either side, "
          f"passes from {SETTLE}, printed and not judged", flush=True)
    for wanted, neighbour in CLIPPED_PAIRS:
        counts = []
        for seed in range(CLIPPED_SEEDS):
            for name, column in (("upper", 2), ("lower", 1)):
                rows = run_front_end(signal(5200 + seed, wanted, **{name: neighbour}), settings)
                counts.append(sum(row[column]["present"] for row in rows[SETTLE:]))
        passes = SAMPLES - SETTLE
        print(f"  wanted {wanted:,} with a neighbour of {neighbour:,}: other side on in {min(counts)} to "
              f"{max(counts)} of {passes} passes ({100 * max(counts) / passes:.0f}% at most)", flush=True)


def check_drops(settings):
    # Drop the wanted station at once and time the report of a side that it covered
    cases = [("upper 3,000 under a wanted station of 20,000", [(200e3, 3000, None)], 1, 20000),
             ("upper 3,000 under a wanted station of 32,767", [(200e3, 3000, None)], 1, 32767),
             ("lower 1,700 beside upper 20,000 under a wanted station of 16,000",
              [(200e3, 20000, None), (-200e3, 1700, None)], 2, 16000),
             ("lower 2,000 beside upper 15,000 under a wanted station of 24,000",
              [(200e3, 15000, None), (-200e3, 2000, None)], 2, 24000)]
    for label, neighbours, column, wanted in cases:
        delays = []
        for seed in range(DROP_SEEDS):
            drop = DROP_AT + seed % 8
            count = drop + 700
            envelope = np.where(np.arange(count) < drop, float(wanted), 1000.0)
            rows = run_front_end(stations_signal(48000 + seed, count, [(0.0, envelope, None)] + neighbours), settings)
            on = [index for index in range(drop, count) if rows[index][column]["present"]]
            delays.append(on[0] - drop if on else None)
        shown = [delay for delay in delays if delay is not None]
        print(f"  {label} dropping to 1,000 at once: side on after {min(shown, default=0)} to "
              f"{max(shown, default=0)} samples, {delays.count(None)} of {DROP_SEEDS} runs never", flush=True)


def delay_bound(margin_db):
    # Absent level after k evaluated passes is (1 - (1 - 2^-ABSENT_SHIFT)^k) of its settled value
    step = 1 - 2.0 ** -model.ABSENT_SHIFT
    passes = math.log(1 / (1 - 10 ** (-margin_db / 20))) / math.log(1 / step)
    return model.EVALUATE_PASSES * math.ceil(passes) + DELAY_FILL


def check_neighbours(settings):
    print(f"neighbours appearing at sample {APPEAR}, {SEEDS} seeds", flush=True)
    failures = 0
    lowest = math.inf
    for label, stations in NEIGHBOURS:
        wanted = stations["wanted"]
        delays = {"upper": [], "lower": []}
        margins = {"upper": math.inf, "lower": math.inf}
        for seed in range(SEEDS):
            # Move the appearance across the four evaluation phases
            appear = APPEAR + seed % model.EVALUATE_PASSES if model.EVALUATE_PASSES > 1 else APPEAR + seed
            rows = run_front_end(signal(2000 + seed, appear=appear, **stations), settings)
            for name, column in (("upper", 1), ("lower", 2)):
                if not stations.get(name):
                    continue
                on = [index for index, row in enumerate(rows) if row[column]["present"]]
                if not on or on[0] < appear:
                    failures += 1
                    print(f"  FAIL {label}: {name} side on at {on[0] if on else None}, neighbour from {appear}")
                    continue
                delays[name].append(on[0] - appear)
                held = [row[column]["level"] / on_threshold(settings, row[column]["reference"])
                        for row in rows[appear + SETTLE:]]
                margins[name] = min(margins[name], min(held))
                if len(on) != len(rows) - on[0]:
                    failures += 1
                    print(f"  FAIL {label}: {name} side dropped after it turned on")
        for name in ("upper", "lower"):
            if not delays[name]:
                continue
            margin = decibels(margins[name])
            bound = delay_bound(margin) if margin > 0 else math.inf
            if max(delays[name]) > bound:
                failures += 1
            lowest = min(lowest, margins[name])
            print(f"  {label} over {wanted:,}: {name} on {min(delays[name])} to {max(delays[name])} samples "
                  f"after the neighbour appears (bound {bound}), settled {margin:.1f} dB above its present "
                  f"threshold", flush=True)
    print(f"FIGURE neighbour_margin_db {decibels(lowest):.1f} (lowest level of a present side "
          f"{SETTLE} samples after the neighbour appears, against its present threshold)")

    # Both neighbours from the first sample after the core reset, with the margin over the same passes as above
    delays = {"upper": [], "lower": []}
    margins = {"upper": math.inf, "lower": math.inf}
    for seed in range(SEEDS):
        rows = run_front_end(signal(2000 + seed, 3000, upper=12000, lower=8000), settings)
        for name, column in (("upper", 1), ("lower", 2)):
            on = [index for index, row in enumerate(rows) if row[column]["present"]]
            delays[name].append(on[0] if on else len(rows))
            held = [row[column]["level"] / on_threshold(settings, row[column]["reference"])
                    for row in rows[APPEAR + SETTLE:]]
            margins[name] = min(margins[name], min(held))
    for name in ("upper", "lower"):
        margin = decibels(margins[name])
        bound = delay_bound(margin) if margin > 0 else math.inf
        if max(delays[name]) > bound:
            failures += 1
        print(f"  upper 12,000 with lower 8,000 over 3,000 from the core reset: {name} on after "
              f"{min(delays[name])} to {max(delays[name])} samples (bound {bound}), settled {margin:.1f} dB above "
              f"its present threshold", flush=True)
    return failures


def main():
    model.check_tables()
    parser = argparse.ArgumentParser(description="Run the side detectors on strong wanted stations "
                                                 "and on appearing neighbours.")
    parser.add_argument("--absolute", action="store_true",
                        help="judge the absolute thresholds alone, evaluated in every pass")
    parser.add_argument("--start-ups", type=int, default=0, metavar="SEEDS",
                        help="also run every judged pair from the core reset with this many seeds of the bench "
                             f"modulation on each side and {START_UP_TONE_SEEDS} seeds of each tone")
    parser.add_argument("--processes", type=int, default=4, help="processes for --start-ups")
    args = parser.parse_args()
    if args.absolute:
        use_absolute_rule()

    begin = time.time()
    settings = model.Settings(model.DEFAULT_SETTINGS)
    rule = "absolute thresholds, every pass" if args.absolute else \
        f"absolute and relative thresholds, absent sides in one pass of {model.EVALUATE_PASSES}"
    print(f"check_detector: {rule}, default settings {settings.word:08x}")
    failures = check_wanted(settings, not args.absolute)
    failures += check_tones(settings)
    failures += check_pairs(settings)
    failures += check_neighbours(settings)
    if not args.absolute:
        failures += check_weak_sides(settings)
        failures += check_beat_pairs(settings)
        check_slow_reports(settings)
        check_clipped_pairs(settings)
    if args.start_ups:
        failures += check_start_ups(args.start_ups, START_UP_TONE_SEEDS, args.processes)
    if not args.absolute:
        check_changes(settings)
    print(f"check_detector: {time.time() - begin:.1f} s")
    if failures:
        print(f"check_detector: FAIL, {failures} misses")
        return 1
    print("check_detector: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
