#!/usr/bin/env python3
# Small NLMS step check

import argparse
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
import make_cases as cases  # noqa: E402

NEIGHBOUR = 16384
WANTED = 1000
NOISE = 2.0
MARGIN_DB = 10.0


def stimulus(count, modulated, seed=7):
    rng = np.random.default_rng(seed)
    wanted = cases.fm_station(rng, count, 0.0, WANTED)
    if modulated:
        neighbour = cases.fm_station(rng, count, 200e3, NEIGHBOUR)
    else:
        phase = 2 * np.pi * 200e3 / cases.SAMPLE_RATE * np.arange(count) + rng.uniform(0, 2 * np.pi)
        neighbour = NEIGHBOUR * np.exp(1j * phase)
    signal = wanted + neighbour + cases.noise(rng, count, NOISE)
    return wanted, cases.quantize(signal)


def run(job):
    count, modulated, word, dither = job
    begin = time.time()
    wanted, samples = stimulus(count, modulated)
    datapath = model.Datapath(2, dither=dither)
    settings = model.Settings(word)
    outputs = [datapath.run_pass(sample, settings)["e"] for sample in samples]

    # Residual over the last quarter, against the wanted station D samples earlier
    first = count - count // 4
    residual = [abs(complex(*outputs[p]) - wanted[p - model.DELAY]) ** 2 for p in range(first, count)]
    weights = datapath.weights["upper"]
    drift = complex(sum(w[0] for w in weights), sum(w[1] for w in weights)) / len(weights)
    return {"dither": dither, "residual_db": 10 * math.log10(sum(residual) / len(residual)),
            "wanted_db": 10 * math.log10(float(np.mean(np.abs(wanted[first - model.DELAY:count - model.DELAY]) ** 2))),
            "drift": drift, "w_sat": datapath.counters["w_sat"], "seconds": time.time() - begin}


def main():
    model.check_tables()
    parser = argparse.ArgumentParser(description="Check that small NLMS updates are carried by the dither.")
    parser.add_argument("--samples", type=int, default=4000)
    parser.add_argument("--mu-mant", type=int, default=164)
    parser.add_argument("--mu-exp", type=int, default=6)
    parser.add_argument("--modulated", action="store_true", help="frequency-modulate the neighbour")
    parser.add_argument("--no-dither", action="store_true", help="judge the run without dither instead")
    args = parser.parse_args()

    word = model.settings_word(mu_mant=args.mu_mant, mu_exp=args.mu_exp)
    mu = args.mu_mant / 256 * 2.0 ** -args.mu_exp
    kind = "FM" if args.modulated else "unmodulated"
    print(f"small-step: {args.samples} samples, mu_mant {args.mu_mant}, mu_exp {args.mu_exp} (mu {mu:.4f}), "
          f"{kind} upper neighbour {NEIGHBOUR}, wanted {WANTED}", flush=True)

    jobs = [(args.samples, args.modulated, word, dither) for dither in (True, False)]
    with Pool(2) as pool:
        results = {}
        for result in pool.imap_unordered(run, jobs):
            label = "dither" if result["dither"] else "nearest"
            results[label] = result
            print(f"small-step: {label} run done in {result['seconds']:.1f} s", flush=True)

    wanted_db = results["dither"]["wanted_db"]
    print(f"FIGURE small_step_wanted_db {wanted_db:.1f}")
    for label in ("dither", "nearest"):
        result = results[label]
        print(f"FIGURE small_step_residual_{label}_db {result['residual_db']:.1f}")
    for label in ("dither", "nearest"):
        drift = results[label]["drift"]
        print(f"small-step: {label} mean upper coefficient {drift.real:.1f} {drift.imag:+.1f}j LSB, "
              f"{results[label]['w_sat']} coefficient saturations")

    judged = "nearest" if args.no_dither else "dither"
    margin = wanted_db - results[judged]["residual_db"]
    verdict = "PASS" if margin >= MARGIN_DB else "FAIL"
    print(f"small-step: {verdict} residual with {judged} rounding {results[judged]['residual_db']:.1f} dB, "
          f"wanted {wanted_db:.1f} dB, margin {margin:.1f} dB (at least {MARGIN_DB:.0f} dB needed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
