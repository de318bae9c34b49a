#!/usr/bin/env python3
import argparse
import os
import pathlib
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
PSS_WINDOW = 141
BLOCKS = 200
BIN = 3
NOISE_RMS = 3.0

# The PSS body starts 47 input samples before the first input sample of decimated sample 141. The filter
# bank centres decimated sample n on input sample 16 n - 52.5, so the PSS lies a third of a decimated
# sample late, and the correlator still finds its window at 141.
PSS_LEAD = 47

CARRIER_CFG0 = 0x100
CARRIER_STATE0 = 0x108
CARRIER_TIMING0 = 0x110

# (N_ID1, N_ID2), four and three lanes at 300 LSB RMS, and the first cell once at 160
CELLS = [(32, 0), (136, 1), (90, 0), (37, 1)]
RUNS = [(cell, lanes, 300.0) for cell in CELLS for lanes in (4, 3)] + [(CELLS[0], 4, 160.0)]


def burst_samples(cell):
    samples = {}
    for first, burst in cell.bursts():
        for n, value in enumerate(burst):
            samples[(first + n) % scenario.FRAME] = value
    return samples


def run(nid1, nid2, lanes, rms, seed):
    start = 16 * PSS_WINDOW - PSS_LEAD - scenario.PSS_START - scenario.CP_OTHER
    cell = scenario.Cell(BIN, nid1, nid2, start=start, amplitude=rms)
    samples = burst_samples(cell)

    # complex noise of NOISE_RMS, since the signal helper's hashed noise only comes in steps of two
    count = 16 * 64 * BLOCKS
    noise = np.random.default_rng(seed).normal(0.0, NOISE_RMS / np.sqrt(2.0), size=(count, 2))

    # every register at its reset value but carrier 0, enabled on bin 3 at frequency 0
    engine = Engine(lanes)
    engine.write(CARRIER_CFG0, (BIN << 4) | 1)

    words = []
    for n in range(count):
        value = samples.get(n % scenario.FRAME, 0)
        i = saturate(int(np.floor(value.real + noise[n, 0] + 0.5)), 12)
        q = saturate(int(np.floor(value.imag + noise[n, 1] + 0.5)), 12)
        _, out = engine.push(i, q)
        words += out

    end = engine.mixer.dsn
    found = [(v["pos"], v["nid2"], v["metric"]) for v in engine.visits if v["carrier"] == 0 and v["found"]]
    cells = [((w >> 57) & 7, (w >> 44) & 0x1FF, (w >> 9) & 0xFFFFFF) for w in words if w >> 60 == 2]
    return {
        "end": end,
        "timing": engine.read(CARRIER_TIMING0) & 0xFFFFFF,
        "locked": engine.read(CARRIER_STATE0) & 1,
        "found": found,
        "cells": cells,
    }


def judge(job):
    (nid1, nid2), lanes, rms, seed = job
    started = time.time()
    result = run(nid1, nid2, lanes, rms, seed)
    identity = 3 * nid1 + nid2

    # the tracked cell's next PSS window after the last sample
    expected = PSS_WINDOW + HALF_FRAME * (result["end"] // HALF_FRAME)
    while expected <= result["end"]:
        expected += HALF_FRAME
    misses = []
    if abs(result["timing"] - expected) > 1:
        misses.append(f"timing {result['timing']}, expected {expected}")
    if not result["locked"]:
        misses.append("not locked")
    if not result["cells"]:
        misses.append("no kind 2 word")
    for carrier, named, position in result["cells"]:
        if carrier != 0 or named != identity:
            misses.append(f"kind 2 word names cell {named} on carrier {carrier} at {position}")

    verdict = "FAIL" if misses else "PASS"
    lines = [f"{verdict} cell {identity} lanes {lanes} rms {rms:.0f}: timing {result['timing']} "
             f"(next PSS {expected}), locked {result['locked']}, "
             f"kind 2 {[(named, position) for _, named, position in result['cells']]}, "
             f"{time.time() - started:.1f} s"]
    if misses:
        lines.append("  " + "; ".join(misses))
        lines.append("  found windows " + ", ".join(f"{p} ({n}, {m})" for p, n, m in result["found"][:12]))
    return not misses, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    jobs = [(cell, lanes, rms, args.seed + k) for k, (cell, lanes, rms) in enumerate(RUNS)]
    started = time.time()
    with Pool(max(1, min(args.jobs, 4))) as pool:
        results = pool.map(judge, jobs)
    failed = 0
    for passed, text in results:
        print(text)
        failed += not passed
    print(f"strong cell: {len(results) - failed} of {len(results)} runs pass in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
