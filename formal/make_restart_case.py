#!/usr/bin/env python3
# Restart case for the lane restart check

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import make_cases  # noqa: E402
import acc_model as model  # noqa: E402

# Neighbour bursts (first sample, end sample)
# The upper bursts end where the absent stretches between present flags come out at 97, 98, 99, 96, 100, 104 and
# 121 passes. The lanes stop after 97 absent passes, so the first stretch gives a stop of one pass.
UPPER_BURSTS = [(40, 141), (290, 401), (540, 648), (790, 899), (1040, 1147), (1290, 1391), (1540, 1626),
                (1790, 1850), (2380, 2450)]
LOWER_BURSTS = [(2050, 2110), (2350, 2500)]
COUNT = 2700
SHORTEST_STOP = 97


def build(case):
    parts = make_cases.stations(case, COUNT)
    upper = parts["upper"] * 0.0
    lower = parts["lower"] * 0.0
    for begin, end in UPPER_BURSTS:
        upper = upper + make_cases.gated(parts["upper"], begin, end)
    for begin, end in LOWER_BURSTS:
        lower = lower + make_cases.gated(parts["lower"], begin, end)
    signal = parts["wanted"] + upper + lower + parts["noise"]
    case.set_samples(make_cases.regular_cycles(make_cases.FIRST_SAMPLE, COUNT), make_cases.quantize(signal))
    case.schedule()


def main():
    parser = argparse.ArgumentParser(description="Write the restart case for the lane restart check.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Build the case
    case = make_cases.Case("restarts", model.DEFAULT_PERIOD_PS, 2, seed=19)
    build(case)
    run = case.finish()

    # Measure the absent stretches, and insist on the one that stops the lanes for a single pass
    stretches = []
    last = None
    for index, (_, flags, _) in enumerate(run.outputs):
        if flags[0] or flags[1]:
            if last is not None and index - last > 1:
                stretches.append(index - last - 1)
            last = index
    stops = [length for length in stretches if length >= SHORTEST_STOP]
    print(f"make_restart_case: absent stretches of {', '.join(str(length) for length in stretches)} passes, "
          f"{len(stops)} of which stop the lanes")
    if SHORTEST_STOP not in stretches:
        print(f"make_restart_case: FAIL, no stretch of {SHORTEST_STOP} absent passes")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    case.write_files(args.out)
    print(f"make_restart_case: {len(case.samples)} samples, {run.counters['passes']} passes "
          f"({run.counters['running']} running), {len(run.outputs)} outputs, written to {args.out}")


if __name__ == "__main__":
    main()
