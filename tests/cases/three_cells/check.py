#!/usr/bin/env python3
"""Three or four cells on one carrier through the whole-engine model.

A carrier has two entries, so with more cells some PSS peaks are dropped. The check holds every kind 2 word
to a cell in the signal and to that cell's PSS window, and every cell whose PSS window gives a peak in every
half-frame to be named at least once.
"""
import argparse
import pathlib
import random
import sys
import time
from multiprocessing import Pool

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "two_cells"))

import check as two_cells  # noqa: E402

HALF_FRAME = two_cells.HALF_FRAME
# eight half-frames of input
BLOCKS = 600

# (name, carrier, lanes, cells as (N_ID1, N_ID2, PSS window, RMS))
RUNS = [
    ("three", 0, 4, [(51, 1, 182, 422.0), (64, 0, 1242, 746.0), (87, 1, 3735, 423.0)]),
    ("three_lanes3", 0, 3, [(51, 1, 182, 422.0), (64, 0, 1242, 746.0), (87, 1, 3735, 423.0)]),
]


def random_runs(count, seed):
    # runs in turn: three cells at least 600 samples apart; a pair 200 to 215 samples apart and a third cell
    # at least 600 samples from both; four cells at least 600 samples apart
    rng = random.Random(seed)
    runs = []
    for k in range(count):
        while True:
            if k % 3 == 0:
                windows = [rng.randrange(HALF_FRAME) for _ in range(3)]
            elif k % 3 == 1:
                first = rng.randrange(HALF_FRAME)
                windows = [first, (first + rng.randrange(200, 216)) % HALF_FRAME, rng.randrange(HALF_FRAME)]
            else:
                windows = [rng.randrange(HALF_FRAME) for _ in range(4)]
            gaps = [min((a - b) % HALF_FRAME, (b - a) % HALF_FRAME) for i, a in enumerate(windows) for b in windows[i + 1:]]
            if sorted(gaps)[k % 3 == 1] >= 600:
                break
        identities = rng.sample(range(504), len(windows))
        cells = [(n // 3, n % 3, w, rng.uniform(200.0, 800.0)) for n, w in zip(identities, windows)]
        lanes = rng.choice((3, 4))
        runs.append((f"random{k}", rng.randrange(6 if lanes == 3 else 8), lanes, cells))
    return runs


def judge(job):
    name, carrier, lanes, cells, seed = job
    two_cells.BLOCKS = BLOCKS
    started = time.time()
    named, found = two_cells.run(carrier, lanes, cells, seed)
    windows = {3 * nid1 + nid2: window for nid1, nid2, window, _ in cells}
    misses = []
    half_frames = {p // HALF_FRAME for p, _, _ in found}
    for identity, window in windows.items():
        seen = {p // HALF_FRAME for p, _, _ in found if p % HALF_FRAME == window}
        if seen == half_frames and not any(c == carrier and n == identity for c, n, _ in named):
            misses.append(f"cell {identity} (window {window}) not named")
    limits = []
    for c, n, position in named:
        if c != carrier or n not in windows:
            misses.append(f"kind 2 word names cell {n} on carrier {c} at {position}")
        elif position % HALF_FRAME != windows[n]:
            # A cell whose PSS window gave no peak in the half-frame before the capture is named at the
            # strongest window found (SSS unit chapter, Pending peaks): at the start of the stream.
            before = [p for p, _, _ in found if p % HALF_FRAME == windows[n]
                      and -137 <= p + HALF_FRAME - position <= 132]
            text = f"cell {n} named at {position}, not at its window {windows[n]}"
            if before:
                misses.append(text)
            else:
                limits.append(text + ", which gave no peak in the half-frame before")
    counts = {n: sum(1 for c, m, _ in named if c == carrier and m == n) for n in windows}
    verdict = "FAIL" if misses else "PASS"
    lines = [f"{verdict} {name} lanes {lanes} carrier {carrier}: cells {[(3 * a + b, w, round(r)) for a, b, w, r in cells]}",
             f"  kind 2 {[(n, p) for _, n, p in named]}, {time.time() - started:.0f} s", f"  named {counts}"]
    if misses:
        lines.append("  " + "; ".join(misses))
    if limits:
        lines.append("  limit: " + "; ".join(limits))
    return not misses, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default=None)
    parser.add_argument("--random", type=int, default=0, help="this many random runs in place of the listed ones")
    args = parser.parse_args()
    runs = random_runs(args.random, args.seed) if args.random else RUNS
    jobs = [(name, carrier, lanes, cells, args.seed + k)
            for k, (name, carrier, lanes, cells) in enumerate(runs) if args.only is None or name == args.only]
    started = time.time()
    with Pool(max(1, args.jobs)) as pool:
        results = pool.map(judge, jobs)
    failed = 0
    for passed, text in results:
        print(text)
        failed += not passed
    print(f"three cells: {len(results) - failed} of {len(results)} runs pass in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
