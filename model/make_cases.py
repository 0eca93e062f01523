#!/usr/bin/env python3
# Bench case generator

import argparse
import bisect
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acc_model as model  # noqa: E402

SAMPLE_RATE = 912e3
CLOCK_RATE = 133e6
DEVIATION = 75e3
FIRST_SAMPLE = 200
# Small enough to stay under det_on after the channel filter
MARKER = (2345, -1234)

WANTED = 3000
UPPER = 12000
LOWER = 8000
NOISE = 8.0
STRONG_LEVELS = [8000, 16000, 24000, 32767]
# A strong upper neighbour after the steps, both stations on single tones at full deviation
PAIR_AMPLITUDE = 16000
PAIR_SAMPLES = 1000
PAIR_WANTED_TONE_HZ = 1000
PAIR_UPPER_TONE_HZ = 700
WEAK_WANTED = 1000
WEAK_UPPER = 3000
STRONG_LOWER = 20000
# Above the weak upper level (0.82 x 3000), so a hold at det_off would drop that side
HIGH_DET_OFF = 40
# Level about 580, under the floor's hold threshold (about 800)
FADED_UPPER = 700
# Weak sides after the appearing neighbour: name, samples, wanted, upper and lower amplitudes, and the
# sample from which the neighbours are on
WEAK_SEGMENTS = [("weak lower beside a strong upper, wanted 1,000", 1200, 1000, 20000, 1700, 0),
                 ("weak lower beside a strong upper, wanted 300", 1200, 300, 20000, 1700, 0),
                 ("both neighbours appearing over a wanted station of 1,000", 700, 1000, 20000, 3000, 402)]
WEAK_JUDGED_FROM = 200
WEAK_DELAY_BOUND = 29
# Weak-side segments that the side reference misses, printed as misses instead of stopping the run
WEAK_MISSES = {"weak lower beside a strong upper, wanted 1,000", "weak lower beside a strong upper, wanted 300",
               "both neighbours appearing over a wanted station of 1,000"}
# Pairs on tones whose beat once turned the other side on, each from a core reset: name, carrier and tone
# phases from this seed, wanted and upper amplitudes, and whether the input is conjugated, which moves the
# neighbour to -200 kHz
BEAT_SEGMENTS = [("wanted 16,000, upper 24,000", 23000, 16000, 24000, False),
                 ("wanted 16,000, lower 24,000", 23000, 16000, 24000, True),
                 ("wanted 16,000, upper 25,000", 23000, 16000, 25000, False),
                 ("wanted 16,000, lower 25,000", 23000, 16000, 25000, True)]
BEAT_SAMPLES = 480
BEAT_WANTED_TONE_HZ = 100
# Unmodulated neighbours this far off their nominal offsets stay inside the channel filter, and the frequency
# loop at loop_gain 0 reaches the correction limit of 28.5 kHz after about 5,500 passes
LIMIT_OFFSET_HZ = 100e3
LIMIT_AMPLITUDE = 14000
LIMIT_SAMPLES = 5700
# Passes that both sides must hold the correction limit before the end
LIMIT_HELD_PASSES = 100

CASE_NAMES = ["workload", "idle", "one_side", "appear_vanish", "freq_offset",
              "ring_access", "core_reset", "ring_reset", "core_reset_ring_stop", "overrun",
              "full_scale", "strong_wanted", "freq_limit"]


# Signals

def audio(rng, count):
    time_axis = np.arange(count) / SAMPLE_RATE
    frequencies = rng.uniform([700, 2500, 6000], [1500, 4500, 11000])
    weights = np.array([0.55, 0.3, 0.15])
    phases = rng.uniform(0, 2 * np.pi, 3)
    return (weights[:, None] * np.sin(2 * np.pi * frequencies[:, None] * time_axis + phases[:, None])).sum(axis=0)


def fm_station(rng, count, offset_hz, amplitude):
    frequency = offset_hz + DEVIATION * audio(rng, count)
    phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * np.cumsum(frequency) / SAMPLE_RATE
    return amplitude * np.exp(1j * phase)


def noise(rng, count, sigma=NOISE):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(signal):
    rails_i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    rails_q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(rails_i.tolist(), rails_q.tolist()))


def gated(signal, begin, end):
    window = np.zeros(len(signal))
    window[begin:end] = 1.0
    return signal * window


def regular_cycles(first, count):
    return [first + int(index * CLOCK_RATE / SAMPLE_RATE) for index in range(count)]


# Case builder

class Case:
    def __init__(self, name, period_ps, lanes, seed):
        self.name = name
        self.period = period_ps
        self.lanes = lanes
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.sample_cycles = []
        self.samples = []
        self.notes = []
        self.ring_free = 0
        self.starts = None
        self.add(model.OP_CORE_RESET, 1, 4)
        self.add(model.OP_RING_RESET, 1, 3)

    def add(self, opcode, cycle, argument=0):
        self.events.append([opcode, cycle, argument])
        return self.events[-1]

    def tuples(self, end_cycle=None):
        events = [tuple(event) for event in self.events]
        if end_cycle is not None:
            events.append((model.OP_END, end_cycle, 0))
        return events

    def set_samples(self, cycles, values):
        assert len(cycles) == len(values)
        self.sample_cycles = list(cycles)
        self.sample_set = set(cycles)
        self.samples = list(values)
        for cycle, (value_i, value_q) in zip(cycles, values):
            self.add(model.OP_SAMPLE, cycle, ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF))

    def far_end(self):
        return self.sample_cycles[-1] + 4000

    def schedule(self):
        run = model.simulate(self.tuples(self.far_end()), self.lanes, self.period, datapath_enabled=False)
        self.starts = sorted(item["start"] * self.period for item in run.passes)

    def ring(self):
        return model.RingClock(self.tuples(), self.period, self.far_end() * self.period)

    def pass_starts_in(self, low, high):
        index = bisect.bisect_right(self.starts, low)
        return index < len(self.starts) and self.starts[index] <= high

    def guard_clear(self, time_ps):
        return not self.pass_starts_in(time_ps, time_ps + model.GUARD_CYCLES * self.period)

    def usable(self, cycle, ring):
        return ring.clearance(cycle * self.period) >= 2000 and cycle not in self.sample_set

    def write(self, nominal, word):
        ring = self.ring()
        cycle = nominal
        while True:
            first = ring.first_after(cycle * self.period)
            if self.usable(cycle, ring) and ring.edges[first] >= self.ring_free:
                update = ring.edges[first + 49]
                if self.guard_clear(update):
                    break
            cycle += 1
        self.add(model.OP_RING_WRITE, cycle, word)
        self.ring_free = ring.edges[first + 49]
        self.notes.append(f"write {word:08x} at {cycle}")
        return cycle

    def read(self, nominal):
        ring = self.ring()
        cycle = nominal
        while not (self.usable(cycle, ring) and ring.edges[ring.first_after(cycle * self.period)] >= self.ring_free):
            cycle += 1
        self.add(model.OP_RING_MASK, cycle, 0)
        self.add(model.OP_RING_READ, cycle, 0)
        self.ring_free = ring.edges[ring.first_after(cycle * self.period) + 49]
        return cycle

    def write_then_update(self, nominal, frame, shifts, value):
        # Send the update while the write's transfer is outstanding, from the write's own update edge
        ring = self.ring()
        cycle = nominal
        while True:
            first = ring.first_after(cycle * self.period)
            if self.usable(cycle, ring) and ring.edges[first] >= self.ring_free:
                written = first + 49
                update_cycle = ring.edges[written - 1] // self.period + 1
                while update_cycle * self.period < ring.edges[written] and not self.usable(update_cycle, ring):
                    update_cycle += 1
                sent = written + max(model.ACKNOWLEDGE_EDGES, shifts + 1)
                if (update_cycle * self.period < ring.edges[written]
                        and not self.pass_starts_in(ring.edges[written],
                                                    ring.edges[sent] + model.GUARD_CYCLES * self.period)):
                    break
            cycle += 1
        self.add(model.OP_RING_WRITE, cycle, frame)
        self.add(model.OP_RING_UPDATE, update_cycle, (value << 16) | shifts)
        assert ring.first_after(update_cycle * self.period) == written
        self.ring_free = ring.edges[written + shifts + 1]
        self.notes.append(f"write {frame:012x} at {cycle}, update after {shifts} shifts of {value} at {update_cycle}")
        return cycle

    def pass_ends(self):
        return [start + model.SAMPLE_CYCLES * self.period for start in self.starts]

    def ring_reset_over_pass(self, nominal):
        # Hold the ring reset over one pass end and release it shortly before the next one
        ring = self.ring()
        ends = self.pass_ends()
        index = bisect.bisect_right(ends, nominal * self.period + 80 * self.period)
        while True:
            held_end, next_end = ends[index], ends[index + 1]
            release = bisect.bisect_left(ring.edges, next_end - 130000)
            cycle = (held_end - 60 * self.period) // self.period
            while True:
                assertion = cycle * self.period + 2000
                first = ring.first_after(assertion)
                if (self.usable(cycle, ring) and ring.clearance(assertion) >= 2000
                        and ring.edges[first] >= self.ring_free and self.guard_clear(assertion)):
                    break
                cycle += 1
            if (assertion < held_end - 20 * self.period and release - first >= 2
                    and ring.edges[release] <= next_end - 50000
                    and ring.edges[release] > held_end + 20 * self.period):
                break
            index += 1
        self.add(model.OP_RING_RESET, cycle, release - first)
        self.ring_free = ring.edges[release]
        self.notes.append(f"ring reset at {cycle} over the pass end at {held_end // self.period}, "
                          f"released {(next_end - ring.edges[release] - 10000) / 1000:.1f} ns before the next one")
        return next_end

    def ring_reset(self, nominal, ring_edges, then_write=None):
        ring = self.ring()
        cycle = nominal
        while True:
            assertion = cycle * self.period + 2000
            first = ring.first_after(assertion)
            release = first + ring_edges
            ok = (self.usable(cycle, ring) and ring.clearance(assertion) >= 2000
                  and ring.edges[first] >= self.ring_free and self.guard_clear(assertion))
            write_cycle = None
            if ok and then_write is not None:
                # Place the write so that its first shift is in the first cycle after the release
                write_cycle = (ring.edges[release - 1] + 2000) // self.period + 1
                ok = (write_cycle * self.period < ring.edges[release] - 2000
                      and write_cycle not in self.sample_set
                      and self.guard_clear(ring.edges[release + 49]))
            if ok:
                break
            cycle += 1
        self.add(model.OP_RING_RESET, cycle, ring_edges)
        self.ring_free = ring.edges[release]
        self.notes.append(f"ring reset at {cycle}")
        if then_write is not None:
            self.add(model.OP_RING_WRITE, write_cycle, then_write)
            assert ring.first_after(write_cycle * self.period) == release
            self.ring_free = ring.edges[release + 49]
            self.notes.append(f"write {then_write:08x} at {write_cycle}, first shift after release")
        return cycle

    def ring_stop(self, nominal):
        ring = self.ring()
        cycle = nominal
        while True:
            time_ps = cycle * self.period
            fall = (time_ps // model.RING_PERIOD_PS + 1) * model.RING_PERIOD_PS
            if (fall - time_ps >= 2000 and time_ps - (fall - model.RING_PERIOD_PS) >= 2000
                    and cycle not in self.sample_set and fall - model.RING_PERIOD_PS // 2 >= self.ring_free):
                break
            cycle += 1
        self.add(model.OP_RING_STOP, cycle)
        self.notes.append(f"ring stop at {cycle}")
        return cycle

    def ring_start(self, nominal):
        cycle = nominal
        while True:
            time_ps = cycle * self.period
            offset = (time_ps - model.RING_FIRST_PS) % model.RING_PERIOD_PS
            if 2000 <= offset <= model.RING_PERIOD_PS - 2000 and cycle not in self.sample_set:
                break
            cycle += 1
        self.add(model.OP_RING_START, cycle)
        self.notes.append(f"ring start at {cycle}")
        return cycle

    def finish(self):
        provisional = model.simulate(self.tuples(self.far_end()), self.lanes, self.period,
                                     datapath_enabled=False)
        last_start = max(item["start"] for item in provisional.passes)
        ring_end = (self.ring_free + self.period - 1) // self.period
        self.end_cycle = max(last_start + model.SAMPLE_CYCLES, ring_end) + 100
        self.run = model.simulate(self.tuples(self.end_cycle), self.lanes, self.period)
        assert not self.run.guard_violations, f"{self.name}: pass near a settings change"

        # Fill in the read values and masks
        reads = iter(self.run.reads)
        for index, event in enumerate(self.events):
            if event[0] == model.OP_RING_READ:
                read = next(reads)
                assert self.events[index - 1][0] == model.OP_RING_MASK
                self.events[index - 1][2] = read["mask"]
                event[2] = read["value"]
        return self.run

    def write_files(self, directory):
        ordered = sorted(enumerate(self.tuples(self.end_cycle)), key=lambda item: (item[1][1], item[0]))
        event_lines = [model.format_event(*event) for _, event in ordered]
        output_lines = [model.format_output(*output) for output in self.run.outputs]
        paths = []
        for suffix, lines in (("evt", event_lines), ("exp", output_lines)):
            path = os.path.join(directory, f"{self.name}.{suffix}")
            with open(path, "w") as handle:
                handle.write(model.HEADER + "\n")
                handle.write("\n".join(lines) + "\n")
            paths.append(path)
        return paths


def stations(case, count, upper=UPPER, lower=LOWER, wanted=WANTED, upper_hz=200e3, lower_hz=-200e3):
    rng = case.rng
    parts = {"wanted": fm_station(rng, count, 0.0, wanted),
             "upper": fm_station(rng, count, upper_hz, upper) if upper else np.zeros(count, complex),
             "lower": fm_station(rng, count, lower_hz, lower) if lower else np.zeros(count, complex),
             "noise": noise(rng, count)}
    return parts


def traffic(case, count, **kwargs):
    parts = stations(case, count, **kwargs)
    case.parts = parts
    signal = parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"]
    case.set_samples(regular_cycles(FIRST_SAMPLE, count), quantize(signal))
    case.schedule()


def cycle_of(case, index):
    return case.sample_cycles[index]


# Runs

def build_workload(case):
    count, lead = 1000, 40
    parts = stations(case, count)
    for key in parts:
        parts[key][:lead] = 0
    case.parts = parts
    values = quantize(parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"])
    values[0] = MARKER
    case.set_samples(regular_cycles(FIRST_SAMPLE, count), values)
    case.schedule()
    case.lead = lead


def build_idle(case):
    traffic(case, 300, upper=0, lower=0)


def build_one_side(case):
    count = 600
    parts = stations(case, count)

    # Upper neighbour alone, then neither, then lower neighbour alone
    parts["upper"] = gated(parts["upper"], 0, 200)
    parts["lower"] = gated(parts["lower"], 400, count)
    case.parts = parts
    signal = parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"]
    case.set_samples(regular_cycles(FIRST_SAMPLE, count), quantize(signal))
    case.schedule()


def build_appear_vanish(case):
    count = 450
    parts = stations(case, count, upper=10000, lower=0)
    parts["upper"] = gated(parts["upper"], 40, 200)

    # Follow with the weak-side segments, each from a core reset
    rng = case.rng
    cycles = regular_cycles(FIRST_SAMPLE, count)
    case.segments = []
    for name, length, wanted, upper, lower, start in WEAK_SEGMENTS:
        reset_cycle = cycles[-1] + model.SAMPLE_CYCLES + 10
        case.add(model.OP_CORE_RESET, reset_cycle, 3)
        first = len(cycles)
        cycles += regular_cycles(reset_cycle + 6, length)
        gate = np.arange(length) >= start
        segment = {"wanted": fm_station(rng, length, 0.0, wanted),
                   "upper": fm_station(rng, length, 200e3, upper) * gate,
                   "lower": fm_station(rng, length, -200e3, lower) * gate,
                   "noise": noise(rng, length)}
        for key in parts:
            parts[key] = np.concatenate([parts[key], segment[key]])
        case.segments.append((name, first, length, start))
    case.parts = parts
    signal = parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"]
    case.set_samples(cycles, quantize(signal))
    case.schedule()


def build_freq_offset(case):
    count, change, fade = 850, 500, 700
    parts = stations(case, count, upper_hz=205e3, lower_hz=-203e3)

    # Turn the lower neighbour up and the others down, so the input-level floor decides for the upper side
    for key, level in (("wanted", WEAK_WANTED), ("upper", WEAK_UPPER), ("lower", STRONG_LOWER)):
        parts[key][change:] *= level / {"wanted": WANTED, "upper": UPPER, "lower": LOWER}[key]

    # Fade the upper neighbour below the floor's hold threshold, which only the floor sets
    parts["upper"][fade:] *= FADED_UPPER / WEAK_UPPER
    case.fade = fade
    case.parts = parts
    signal = parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"]
    case.set_samples(regular_cycles(FIRST_SAMPLE, count), quantize(signal))
    case.schedule()

    # Hold above turn-on, which the core must clamp to det_on
    case.write(cycle_of(case, change - 40), model.settings_word(det_on=8, det_off=HIGH_DET_OFF))
    case.read(cycle_of(case, change + 150))


def build_ring_access(case):
    traffic(case, 500)
    case.read(cycle_of(case, 20))
    tuned = model.settings_word(mu_mant=200, mu_exp=2, det_on=12, det_off=6, loop_gain=1)
    case.write(cycle_of(case, 100) + 40, tuned)
    case.read(cycle_of(case, 170))
    one_side = model.settings_word(mu_mant=200, mu_exp=2, lower=0, det_on=12, det_off=6, loop_gain=1)
    case.write(cycle_of(case, 250) + 40, one_side)
    case.read(cycle_of(case, 340))

    # The second word is only seen if the update waits for the write's acknowledge
    pending = model.settings_word(mu_mant=160, mu_exp=2, det_on=12, det_off=6, loop_gain=1)
    case.write_then_update(cycle_of(case, 400) + 40, pending << 1, 1, 0)
    case.read(cycle_of(case, 460))


def build_core_reset(case):
    count, cut = 450, 200
    parts = stations(case, count)
    case.parts = parts
    values = quantize(parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"])
    before = regular_cycles(FIRST_SAMPLE, cut)
    reset_cycle = before[-1] + 60
    length = 3
    accepted = reset_cycle + length + 3
    after = regular_cycles(accepted, count - cut)
    case.add(model.OP_CORE_RESET, reset_cycle, length)
    case.set_samples(before + after, values)
    case.schedule()
    case.notes.append(f"core reset at {reset_cycle}, sample at first accepted edge {accepted}")
    case.write(cycle_of(case, 30), model.settings_word(mu_mant=96, mu_exp=2))
    case.read(cycle_of(case, 150))
    case.read(cycle_of(case, 320))
    case.read(cycle_of(case, 430))


def build_ring_reset(case):
    traffic(case, 450)
    case.write(cycle_of(case, 30), model.settings_word(mu_mant=160, mu_exp=2, lower=0))
    case.read(cycle_of(case, 150))
    case.ring_reset(cycle_of(case, 220) + 40, 2,
                    then_write=model.settings_word(mu_mant=160, mu_exp=3, upper=0, det_on=10))
    case.read(cycle_of(case, 320))

    # Read the first status loaded after a long ring reset
    loaded = case.ring_reset_over_pass(cycle_of(case, 360))
    case.read((loaded + model.RING_PERIOD_PS * 4) // case.period + 70)
    case.read(cycle_of(case, 420))


def build_core_reset_ring_stop(case):
    count = 450
    parts = stations(case, count)
    case.parts = parts
    values = quantize(parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"])
    cycles = regular_cycles(FIRST_SAMPLE, count)
    reset_cycle = cycles[200] + 50
    case.add(model.OP_CORE_RESET, reset_cycle, 6)
    case.set_samples(cycles, values)
    case.schedule()
    case.write(cycle_of(case, 30), model.settings_word(mu_mant=64, mu_exp=1, lower=0))
    case.read(cycle_of(case, 120))
    case.ring_stop(cycle_of(case, 180))
    case.notes.append(f"core reset at {reset_cycle} with ring_clk stopped")
    case.ring_start(cycle_of(case, 240))
    case.read(cycle_of(case, 240) + 20)
    case.read(cycle_of(case, 400))


def build_overrun(case):
    count = 400
    parts = stations(case, count)
    case.parts = parts
    values = quantize(parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"])
    spacings = [int((index + 1) * CLOCK_RATE / SAMPLE_RATE) - int(index * CLOCK_RATE / SAMPLE_RATE)
                for index in range(count)]
    burst = [124] * 10 + [128] * 10 + [60, 30] * 6 + [10, 114] + [146] * 4 + [10, 114]
    spacings[100:100 + len(burst)] = burst
    cycles = [FIRST_SAMPLE]
    for spacing in spacings[:count - 1]:
        cycles.append(cycles[-1] + spacing)
    case.set_samples(cycles, values)
    case.schedule()
    case.read(cycle_of(case, 60))
    case.read(cycle_of(case, 250))
    case.read(cycle_of(case, 380))


def build_full_scale(case):
    count = 300
    parts = stations(case, count, upper=40000, lower=30000)
    case.parts = parts
    values = quantize(parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"])
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
    for offset, corner in enumerate(corners):
        values[150 + offset] = corner
    case.set_samples(regular_cycles(FIRST_SAMPLE, count), values)
    case.schedule()

    # Enable both sides only once the wanted delay is full, so the first steps see a full-scale e
    # with a small N, and use the largest step so that s and the coefficients reach their rails
    case.write(20, model.settings_word(mu_mant=255, mu_exp=0, upper=0, lower=0))
    case.write(cycle_of(case, 80), model.settings_word(mu_mant=255, mu_exp=0))
    case.read(cycle_of(case, 200))


def tone(rng, count, tone_hz):
    time_axis = np.arange(count) / SAMPLE_RATE
    return np.sin(2 * np.pi * tone_hz * time_axis + rng.uniform(0, 2 * np.pi))


def build_strong_wanted(case):
    steps = 400
    count = steps + PAIR_SAMPLES
    rng = case.rng

    # Step the wanted station up to full scale, then hold it on a tone, with its phase continuous
    modulation = np.concatenate([audio(rng, steps), tone(rng, PAIR_SAMPLES, PAIR_WANTED_TONE_HZ)])
    phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * np.cumsum(DEVIATION * modulation) / SAMPLE_RATE
    amplitude = np.concatenate([np.repeat(STRONG_LEVELS, steps // len(STRONG_LEVELS)),
                                np.full(PAIR_SAMPLES, PAIR_AMPLITUDE)])

    # Switch the upper neighbour on after the steps
    upper_frequency = 200e3 + DEVIATION * tone(rng, count, PAIR_UPPER_TONE_HZ)
    upper_phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * np.cumsum(upper_frequency) / SAMPLE_RATE
    upper = gated(PAIR_AMPLITUDE * np.exp(1j * upper_phase), steps, count)

    parts = {"wanted": amplitude * np.exp(1j * phase), "upper": upper, "lower": np.zeros(count, complex),
             "noise": noise(rng, count)}
    case.steps = steps
    case.pair_end = count
    cycles = regular_cycles(FIRST_SAMPLE, count)

    # Follow with the beat segments, each from a core reset
    case.segments = []
    for name, seed, wanted, neighbour, conjugate in BEAT_SEGMENTS:
        reset_cycle = cycles[-1] + model.SAMPLE_CYCLES + 10
        case.add(model.OP_CORE_RESET, reset_cycle, 3)
        first = len(cycles)
        cycles += regular_cycles(reset_cycle + 6, BEAT_SAMPLES)
        phases = np.random.default_rng(seed)
        segment = {"wanted": tone_station(phases, BEAT_SAMPLES, wanted, BEAT_WANTED_TONE_HZ, 0.0),
                   "upper": tone_station(phases, BEAT_SAMPLES, neighbour, PAIR_UPPER_TONE_HZ, 200e3),
                   "lower": np.zeros(BEAT_SAMPLES, complex),
                   "noise": noise(rng, BEAT_SAMPLES)}
        if conjugate:
            segment = {key: np.conj(value) for key, value in segment.items()}
            segment["upper"], segment["lower"] = segment["lower"], segment["upper"]
        for key in parts:
            parts[key] = np.concatenate([parts[key], segment[key]])
        case.segments.append((name, first, BEAT_SAMPLES, 1 if conjugate else 0))
    case.parts = parts
    signal = parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"]
    case.set_samples(cycles, quantize(signal))
    case.schedule()


def build_freq_limit(case):
    count = LIMIT_SAMPLES
    rng = case.rng
    sample_axis = np.arange(count)
    parts = {"wanted": fm_station(rng, count, 0.0, WANTED)}

    # Put a carrier beyond each side's correction limit, upper above +200 kHz and lower below -200 kHz
    for name, sign in (("upper", 1), ("lower", -1)):
        frequency = sign * (200e3 + LIMIT_OFFSET_HZ)
        phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * frequency * sample_axis / SAMPLE_RATE
        parts[name] = LIMIT_AMPLITUDE * np.exp(1j * phase)
    parts["noise"] = noise(rng, count)
    case.parts = parts
    signal = parts["wanted"] + parts["upper"] + parts["lower"] + parts["noise"]
    case.set_samples(regular_cycles(FIRST_SAMPLE, count), quantize(signal))
    case.schedule()
    case.write(cycle_of(case, 20), model.settings_word(loop_gain=0))
    case.read(cycle_of(case, count - 60))


def tone_station(rng, count, amplitude, tone_hz, offset_hz):
    # Carrier on a single tone at full deviation, tone phase drawn first
    time_axis = np.arange(count) / SAMPLE_RATE
    frequency = offset_hz + DEVIATION * np.sin(2 * np.pi * tone_hz * time_axis + rng.uniform(0, 2 * np.pi))
    phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * np.cumsum(frequency) / SAMPLE_RATE
    return amplitude * np.exp(1j * phase)


def wanted_snr(case, run, begin, end):
    # Wanted station against the rest at the output, DELAY samples later
    wanted = 0.0
    residual = 0.0
    for index in range(begin + model.DELAY, end):
        e_i, e_q = run.outputs[index][2]
        source = case.parts["wanted"][index - model.DELAY]
        wanted += abs(source) ** 2
        residual += abs(complex(e_i, e_q) - source) ** 2
    return 10 * math.log10(wanted / residual)


BUILDERS = {name: globals()[f"build_{name}"] for name in CASE_NAMES}


# Figures and checks

def cancellation(case, run):
    outputs = run.outputs
    half = len(outputs) // 2
    residual = []
    neighbour = []
    for index in range(half, len(outputs)):
        source = index - model.DELAY
        e_i, e_q = outputs[index][2]
        wanted = case.parts["wanted"][source]
        residual.append(abs(complex(e_i, e_q) - wanted) ** 2)
        neighbour.append(abs(case.parts["upper"][source] + case.parts["lower"][source]) ** 2)
    return 10 * math.log10(sum(neighbour) / sum(residual)), half, len(outputs)


def checks(case, run):
    lines = []
    count = len(case.samples)
    outputs = run.outputs
    if case.name == "idle":
        assert run.counters["running"] == 0, "lanes ran in the idle run"
        for index, (_, flags, value) in enumerate(outputs):
            expected = case.samples[index - model.DELAY] if index >= model.DELAY else (0, 0)
            assert value == expected and flags == (0, 0), "idle output is not the delayed input"
        lines.append("lanes never ran, output equals the delayed input")
    if case.name == "strong_wanted":
        steps = case.steps
        first_segment = case.sample_cycles[case.segments[0][1]]
        results = [item["result"] for item in run.passes if "result" in item and item["start"] < first_segment]
        assert not any(result["running"] for result in results[:steps]), "lanes ran under the wanted station alone"
        for index, (_, flags, value) in enumerate(outputs[:steps]):
            expected = case.samples[index - model.DELAY] if index >= model.DELAY else (0, 0)
            assert value == expected and flags == (0, 0), "output under the steps is not the delayed input"
        lower = sum(result["present"][1] for result in results)
        upper = [index for index, result in enumerate(results) if result["present"][0]]
        assert lower == 0, f"lower side on in {lower} passes beside the upper neighbour"
        assert upper and upper[0] >= steps and len(upper) == len(results) - upper[0], "upper side not held on"
        lines.append(f"lanes stopped and output equals the delayed input under the steps; upper on from pass "
                     f"{upper[0]}, lower never on")
        lines.append(f"wanted station at the output from sample {steps + 300}: "
                     f"{wanted_snr(case, run, steps + 300, case.pair_end):.1f} dB against the rest")
        for name, first, length, neighbour_side in case.segments:
            begin = case.sample_cycles[first]
            flags = [item["result"]["present"] for item in run.passes
                     if "result" in item and item["start"] >= begin][:length]
            other = sum(flag[1 - neighbour_side] for flag in flags)
            held = [index for index, flag in enumerate(flags) if flag[neighbour_side]]
            assert other == 0, f"{name}: other side on in {other} passes"
            assert held and len(held) == length - held[0], f"{name}: neighbour not held on"
            lines.append(f"{name}: neighbour on from pass {held[0]}, other side never on")
    if case.name == "workload":
        values = [value for _, _, value in outputs]
        assert values[model.DELAY] == MARKER and len(outputs) == count
        assert values[:model.DELAY] == [(0, 0)] * model.DELAY
        assert values[model.DELAY + 1:model.DELAY + case.lead] == [(0, 0)] * (case.lead - 1)
        figure, begin, end = cancellation(case, run)
        lines.append(f"FIGURE cancellation_db {figure:.1f} (outputs {begin} to {end - 1})")
    if case.name == "appear_vanish":
        first_segment = case.sample_cycles[case.segments[0][1]]
        running = [item["result"]["running"] for item in run.passes
                   if "result" in item and item["start"] < first_segment]
        first_on = running.index(1)
        last_on = len(running) - 1 - running[::-1].index(1)
        assert last_on < len(running) - 20, "lanes did not stop"
        lines.append(f"lanes run from pass {first_on} to pass {last_on}")
        for name, first, length, start in case.segments:
            begin = case.sample_cycles[first]
            flags = [item["result"]["present"] for item in run.passes
                     if "result" in item and item["start"] >= begin][:length]
            lower = [index for index, flag in enumerate(flags) if flag[1]]
            if start:
                delay = lower[0] - start if lower and lower[0] >= start else None
                met = delay is not None and delay <= WEAK_DELAY_BOUND
                text = f"{name}: lower on {delay} samples after the neighbours appear"
            else:
                judged = flags[WEAK_JUDGED_FROM:]
                held = sum(flag[1] for flag in judged)
                met = held == len(judged)
                text = f"{name}: lower on in {held} of {len(judged)} passes from {WEAK_JUDGED_FROM}"
            assert met or name in WEAK_MISSES, text
            lines.append(text if met else f"MISS (listed) {text}")
    if case.name == "one_side":
        flags = [item["result"]["present"] for item in run.passes if "result" in item]
        upper = [index for index, flag in enumerate(flags) if flag[0]]
        lower = [index for index, flag in enumerate(flags) if flag[1]]
        assert upper and lower and upper[-1] < 300 and lower[0] >= 400, "a side is on outside its window"
        assert not any(flag[0] and flag[1] for flag in flags), "both sides on together"
        lines.append(f"upper on in passes {upper[0]} to {upper[-1]}, lower from pass {lower[0]}")
    if case.name == "freq_offset":
        flags = [item["result"]["present"] for item in run.passes if "result" in item]
        upper = sum(flag[0] for flag in flags[500:case.fade])
        assert upper, "the upper side never turns on under the strong lower neighbour"
        lines.append(f"upper present in {upper} of {case.fade - 500} passes under the strong lower neighbour")
        faded = [index for index, flag in enumerate(flags) if index >= case.fade and flag[0]]
        assert faded and faded[-1] < case.fade + 50, "the faded upper neighbour is still reported"
        lines.append(f"upper present up to pass {faded[-1]} after it fades at {case.fade}")
    if case.name == "freq_limit":
        results = [item["result"] for item in run.passes if "result" in item]
        for side, limit in ((0, (1 << 19) - 1), (1, -(1 << 19))):
            name = ("upper", "lower")[side]
            absent = [index for index, result in enumerate(results) if not result["present"][side]]
            assert absent and absent[-1] < 100, f"{name} side not held on"
            at_limit = [index for index, result in enumerate(results) if result["corr"][side] == limit]
            assert at_limit and at_limit[0] <= len(results) - LIMIT_HELD_PASSES, f"{name} correction misses its limit"
            assert at_limit[-1] == len(results) - 1, f"{name} correction leaves its limit"
            lines.append(f"{name} on from pass {absent[-1] + 1}, correction {limit} first in pass {at_limit[0]}, "
                         f"then in {len(at_limit)} of {len(results) - at_limit[0]} passes")
    if case.name == "overrun":
        held = sum(1 for item in run.passes if item["held"])
        lines.append(f"{held} passes started from the hold register, {len(run.replacements)} samples replaced")
        assert run.replacements and held
        starts = {item["start"] for item in run.passes}
        assert all(cycle in starts for cycle in case.sample_cycles[101:111]), "sample 124 cycles apart was held"
    if case.name == "full_scale":
        rails = sum(1 for value in case.samples for rail in value if rail in (-32768, 32767))
        lines.append(f"{rails} input rails at full scale")
        assert rails
    return lines


def make_case(job):
    name, directory, lanes, period_ps = job
    begin = time.time()
    case = Case(name, period_ps, lanes, seed=CASE_NAMES.index(name) + 1)
    BUILDERS[name](case)
    run = case.finish()
    lines = checks(case, run)
    paths = case.write_files(directory)

    # Read the files back and run the model on them again
    events = model.read_events(paths[0])
    again = model.simulate(events, lanes, period_ps)
    assert [model.format_output(*output) for output in again.outputs] == \
        [model.format_output(*output) for output in run.outputs]
    for read in again.reads:
        assert read["given"] == read["value"] and read["given_mask"] == read["mask"]

    reads = [f"read at {read['cycle']}: {read['value']:012x} mask {read['mask']:012x}" for read in run.reads]
    counters = run.counters
    return {"name": name, "samples": len(case.samples), "passes": counters["passes"],
            "running": counters["running"], "outputs": len(run.outputs), "cycles": case.end_cycle,
            "bytes": sum(os.path.getsize(path) for path in paths), "lines": lines, "reads": reads,
            "notes": case.notes, "seconds": time.time() - begin,
            "saturation": " ".join(f"{key} {counters[key]}" for key in
                                   ("v_sat", "f_sat", "w_sat", "e_sat", "s_sat", "corr_clamp"))}


def main():
    model.check_tables()
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Write the bench stimulus and expected files.")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3))
    parser.add_argument("--period-ns", type=float, default=model.DEFAULT_PERIOD_PS / 1000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="*", default=CASE_NAMES)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    period_ps = round(args.period_ns * 1000)
    jobs = [(name, args.out, args.lanes, period_ps) for name in args.cases]
    begin = time.time()
    total_bytes = 0
    total_cycles = 0
    with Pool(min(args.jobs, len(jobs))) as pool:
        for result in pool.imap(make_case, jobs):
            total_bytes += result["bytes"]
            total_cycles += result["cycles"]
            print(f"{result['name']}: {result['samples']} samples, {result['passes']} passes "
                  f"({result['running']} running), {result['outputs']} outputs, {result['cycles']} cycles, "
                  f"{result['bytes']} bytes, {result['seconds']:.1f} s", flush=True)
            for line in result["notes"] + result["reads"] + result["lines"]:
                print(f"  {line}")
            print(f"  saturation: {result['saturation']}", flush=True)
    print(f"done: {len(jobs)} cases, {total_cycles} cycles, {total_bytes} bytes, "
          f"{time.time() - begin:.1f} s")


if __name__ == "__main__":
    main()
