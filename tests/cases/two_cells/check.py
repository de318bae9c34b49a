#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import sys
import time
from multiprocessing import Pool

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

from jet_nwl import scenario  # noqa: E402
from jet_nwl.engine import Engine  # noqa: E402
from jet_nwl.fixedpoint import saturate  # noqa: E402

HALF_FRAME = 4800
NOISE_RMS = 3.0
BIN = 6
# three half-frames of input
BLOCKS = 225

# as in the one-cell check: the PSS body starts 47 input samples before decimated sample w's first input
PSS_LEAD = 47


def cell_at(nid1, nid2, window, rms):
    start = 16 * window - PSS_LEAD - scenario.PSS_START - scenario.CP_OTHER
    return scenario.Cell(BIN, nid1, nid2, start=start, amplitude=rms)


# (name, carrier, lanes, cells as (N_ID1, N_ID2, PSS window, RMS), identities that must be named). A weaker
# cell whose PSS window starts up to 132 samples after the stronger cell's is taken as one of its windows
# (SSS unit chapter, Pending table), so only the stronger is named there.
RUNS = [
    ("weaker_first", 7, 4, [(83, 2, 151, 128.0), (23, 2, 353, 768.0)], (251, 71)),
    ("weaker_first_lanes3", 5, 3, [(83, 2, 151, 128.0), (23, 2, 353, 768.0)], (251, 71)),
    ("weaker_first_215", 3, 4, [(40, 0, 1200, 150.0), (101, 1, 1415, 700.0)], (120, 304)),
    ("weaker_after_140", 6, 4, [(12, 2, 2000, 600.0), (77, 1, 2140, 140.0)], (38, 232)),
    ("weaker_after_133", 1, 3, [(60, 0, 3000, 560.0), (131, 2, 3133, 160.0)], (180, 395)),
    ("weaker_after_78", 2, 4, [(156, 1, 156, 645.0), (145, 0, 234, 124.0)], (469,)),
    ("weaker_after_78_lanes3", 2, 3, [(156, 1, 156, 645.0), (145, 0, 234, 124.0)], (469,)),
    ("weaker_after_130", 4, 4, [(12, 2, 2000, 600.0), (77, 1, 2130, 140.0)], (38,)),
]


def run(carrier, lanes, cells, seed):
    samples = {}
    for nid1, nid2, window, rms in cells:
        for first, burst in cell_at(nid1, nid2, window, rms).bursts():
            for n, value in enumerate(burst):
                index = (first + n) % scenario.FRAME
                samples[index] = samples.get(index, 0) + value

    count = 16 * 64 * BLOCKS
    noise = np.random.default_rng(seed).normal(0.0, NOISE_RMS / np.sqrt(2.0), size=(count, 2))

    engine = Engine(lanes)
    engine.write(0x100 + 0x20 * carrier, (BIN << 4) | 1)

    words = []
    for n in range(count):
        value = samples.get(n % scenario.FRAME, 0)
        i = saturate(int(np.floor(value.real + noise[n, 0] + 0.5)), 12)
        q = saturate(int(np.floor(value.imag + noise[n, 1] + 0.5)), 12)
        _, out = engine.push(i, q)
        words += out
    peaks = [((w >> 9) & 0xFFFFFF, (w >> 34) & 3, w & 0x1FF) for w in words if w >> 60 == 1]
    named = [((w >> 57) & 7, (w >> 44) & 0x1FF, (w >> 9) & 0xFFFFFF) for w in words if w >> 60 == 2]
    found = [(v["pos"], v["nid2"], v["metric"]) for v in engine.visits if v["carrier"] == carrier and v["found"]]
    return named, found


def random_runs(count, seed):
    # a stronger cell and a weaker one 4 to 6 times weaker, 138 to 215 samples before it or 64 to 132 after
    # it with another N_ID2
    rng = random.Random(seed)
    runs = []
    for k in range(count):
        window = rng.randrange(200, 4000)
        rms = rng.uniform(500.0, 800.0)
        ratio = rng.uniform(4.0, 6.0)
        before = k % 2 == 0
        offset = -rng.randrange(138, 216) if before else rng.randrange(64, 133)
        weak = (rng.randrange(168), rng.randrange(3))
        strong = (rng.randrange(168), rng.randrange(3))
        while not before and strong[1] == weak[1]:
            strong = (strong[0], rng.randrange(3))
        cells = [(*strong, window, rms), (*weak, window + offset, rms / ratio)]
        wanted = (3 * strong[0] + strong[1], 3 * weak[0] + weak[1]) if before else (3 * strong[0] + strong[1],)
        runs.append((f"random{k}", 2, rng.choice((3, 4)), cells, wanted))
    return runs


def judge(job):
    name, carrier, lanes, cells, wanted, seed = job
    started = time.time()
    named, found = run(carrier, lanes, cells, seed)
    misses = []
    windows = {3 * nid1 + nid2: window for nid1, nid2, window, _ in cells}

    # the requirement covers a weaker cell whose PSS window gives a peak in every half-frame
    half_frames = {p // HALF_FRAME for p, _, _ in found}
    for identity, window in windows.items():
        seen = {p // HALF_FRAME for p, _, _ in found if p % HALF_FRAME == window}
        if identity in wanted and seen != half_frames:
            wanted = tuple(n for n in wanted if n != identity)
            named = [w for w in named if w[1] != identity]
    for identity in wanted:
        if not any(c == carrier and n == identity for c, n, _ in named):
            misses.append(f"cell {identity} (window {windows[identity]}) not named")
    for identity in set(windows) - set(wanted):
        if any(n == identity for _, n, _ in named):
            misses.append(f"cell {identity} named, though its window is one of the stronger cell's")
    for c, n, position in named:
        if c != carrier or n not in windows:
            misses.append(f"kind 2 word names cell {n} on carrier {c} at {position}")
        elif position % HALF_FRAME != windows[n]:
            misses.append(f"cell {n} named at {position}, not at its window {windows[n]}")
    verdict = "FAIL" if misses else "PASS"
    lines = [f"{verdict} {name} lanes {lanes}: kind 2 {[(n, p) for _, n, p in named]}, {time.time() - started:.0f} s"]
    if misses:
        lines.append("  " + "; ".join(misses))
    first = [f for f in found if f[0] < HALF_FRAME]
    lines.append("  windows of the first half-frame " + ", ".join(f"{p} ({n}, {m})" for p, n, m in first))
    return not misses, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default=None)
    parser.add_argument("--random", type=int, default=0, help="this many random pairs in place of the listed runs")
    args = parser.parse_args()

    global RUNS
    if args.random:
        RUNS = random_runs(args.random, args.seed)

    jobs = [(name, carrier, lanes, cells, wanted, args.seed + k)
            for k, (name, carrier, lanes, cells, wanted) in enumerate(RUNS) if args.only is None or name == args.only]
    started = time.time()
    with Pool(max(1, args.jobs)) as pool:
        results = pool.map(judge, jobs)
    failed = 0
    for passed, text in results:
        print(text)
        failed += not passed
    print(f"two cells: {len(results) - failed} of {len(results)} runs pass in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
