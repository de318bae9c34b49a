#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from jet_nwl.correlator import (
    BUFFER_DEPTH, FILL_MAX, LAGS, SPAN, REFERENCE, best_lag, carriers_for, lag_correlations,
    metric_of, product_terms, rounds_for, scale, slot_for,
)

HOP_CYCLES = 72
# decimated samples at the closest sample spacing, and two hops of the least 64 enabled cycles
SAMPLE_SPACINGS = (2 * HOP_CYCLES, 128)


class Schedule:
    def __init__(self, num_lanes, broken=None):
        self.num_lanes = num_lanes
        self.rounds = rounds_for(num_lanes)
        self.window_size = 4 if broken == "fixed-window" else num_lanes
        self.mask_extra = broken != "no-mask"
        self.preload = broken != "no-preload"

    def run(self, buffer_i, buffer_q, end):
        lanes = self.num_lanes
        span_start = end - SPAN + 1
        reads = []
        tested = []
        real = {}
        imag = {}

        def read(cycle, sample):
            address = sample % BUFFER_DEPTH
            reads.append((cycle, sample))
            return int(buffer_i[address]), int(buffer_q[address])

        # preload of the first round, read before the visit
        preload = [read(-lanes + k, span_start + k) for k in range(lanes)]

        cycle = 0
        round_lengths = []
        for round_index in range(self.rounds):
            base = span_start + round_index * lanes
            round_start = cycle
            if self.preload:
                window = list(preload)
            else:
                window = [read(cycle + k, base + k) for k in range(lanes)]
                cycle += lanes
            window = window[:self.window_size] + [(0, 0)] * (lanes - self.window_size)
            accumulators = np.zeros((lanes, 3, 2), dtype=np.int64)
            new_preload = [None] * lanes

            for step in range(64):
                if step > 0:
                    sample = read(cycle - 1, base + lanes + step - 1)
                    if step - 1 < lanes:
                        new_preload[step - 1] = sample
                    window = window[1:] + [sample]
                    window = window[:self.window_size] + [(0, 0)] * (lanes - self.window_size)
                for lane in range(lanes):
                    i, q = window[lane]
                    for nid2, (sign_i, sign_q) in enumerate(REFERENCE):
                        re, im = product_terms(i, q, int(sign_i[step]), int(sign_q[step]))
                        accumulators[lane, nid2, 0] += re
                        accumulators[lane, nid2, 1] += im
                cycle += 1
            # the read slot of the 64th cycle stays free for the mixer
            preload = new_preload
            round_lengths.append(cycle - round_start)

            for lane in range(lanes):
                lag = round_index * lanes + lane
                if self.mask_extra and lag >= LAGS:
                    continue
                tested.append(lag)
                for nid2 in range(3):
                    real[(lag, nid2)] = int(accumulators[lane, nid2, 0])
                    imag[(lag, nid2)] = int(accumulators[lane, nid2, 1])
        return {
            "reads": reads,
            "tested": tested,
            "real": real,
            "imag": imag,
            "round_lengths": round_lengths,
            "cycles": cycle,
        }


def best_in_order(result, fill):
    best = None
    for lag in result["tested"]:
        if lag + fill < FILL_MAX:
            continue
        for nid2 in range(3):
            i = scale(result["real"][(lag, nid2)])
            q = scale(result["imag"][(lag, nid2)])
            metric = metric_of(i, q)
            if best is None or metric > best["metric"]:
                best = {"lag": lag, "nid2": nid2, "metric": metric, "i": i, "q": q}
    return best


def overwrite_cycle(sample, end, num_lanes, spacing):
    # Sample end + x is written x spacings after sample end. The visit starts at the hop's slot
    # point, up to four cycles a carrier after the carrier's own beat.
    newer = sample + BUFFER_DEPTH
    return (newer - end) * spacing - 4 * (carriers_for(num_lanes) - 1)


def queue_peak(num_lanes, spacing, phase, offset, visit_cycles):
    # two writes to the buffer a spacing apart, offset apart, the first at phase, and one free
    # slot a round; at a cycle an arrival counts before the free slot
    events = [(64 * r + 63, 1) for r in range(rounds_for(num_lanes))]
    for burst in range(visit_cycles // spacing + 2):
        for arrival in (phase, phase + offset):
            cycle = burst * spacing + arrival
            if cycle < visit_cycles:
                events.append((cycle, 0))
    events.sort()
    occupancy = 0
    peak = 0
    for _, kind in events:
        if kind == 0:
            occupancy += 1
            peak = max(peak, occupancy)
        elif occupancy:
            occupancy -= 1
    return peak


def make_cases(count, rng):
    cases = []
    for _ in range(count):
        buffer_i = rng.integers(-32768, 32768, BUFFER_DEPTH)
        buffer_q = rng.integers(-32768, 32768, BUFFER_DEPTH)
        end = int(rng.integers(200, 1 << 20))
        fill = int(rng.choice([8, 72, 100, 126, 127]))
        cases.append((buffer_i, buffer_q, end, fill))
    return cases


def check(num_lanes, cases, broken):
    failures = []
    bests = []
    schedule = Schedule(num_lanes, broken)
    rounds = schedule.rounds
    for case, (buffer_i, buffer_q, end, fill) in enumerate(cases):
        span = [(end - SPAN + 1 + k) % BUFFER_DEPTH for k in range(SPAN)]
        real, imag = lag_correlations(buffer_i[span], buffer_q[span])
        expected = best_lag(real, imag, fill)

        result = schedule.run(buffer_i, buffer_q, end)
        if sorted(result["tested"]) != list(range(LAGS)) or result["tested"] != sorted(result["tested"]):
            failures.append(f"case {case}: {len(result['tested'])} lags tested, not lags 0 to 63 in order")
        if result["round_lengths"] != [64] * rounds:
            failures.append(f"case {case}: round lengths {sorted(set(result['round_lengths']))}, not 64")
        if result["cycles"] != 64 * rounds:
            failures.append(f"case {case}: visit of {result['cycles']} cycles, not {64 * rounds}")
        visit_reads = [cycle for cycle, _ in result["reads"] if cycle >= 0]
        for round_index in range(rounds):
            in_round = [c for c in visit_reads if 64 * round_index <= c < 64 * round_index + 64]
            if len(in_round) != 63:
                failures.append(f"case {case}: round {round_index} reads {len(in_round)} samples, not 63")
                break
        for lag in range(LAGS):
            for nid2 in range(3):
                got = (result["real"].get((lag, nid2)), result["imag"].get((lag, nid2)))
                if got != (int(real[lag, nid2]), int(imag[lag, nid2])):
                    failures.append(f"case {case}: lag {lag} sequence {nid2} gives {got}, model {(int(real[lag, nid2]), int(imag[lag, nid2]))}")
                    break
            else:
                continue
            break
        best = best_in_order(result, fill)
        bests.append(best)
        if best != expected:
            failures.append(f"case {case}: best lag differs from the model")
        for spacing in SAMPLE_SPACINGS:
            late = [(cycle, sample) for cycle, sample in result["reads"]
                    if sample <= end and cycle >= overwrite_cycle(sample, end, num_lanes, spacing) - HOP_CYCLES]
            if late:
                cycle, sample = late[0]
                failures.append(f"case {case}: sample {sample - end:+d} read at cycle {cycle} after it may be "
                                f"overwritten at {spacing} cycles a sample")
                break

    peak = max(queue_peak(num_lanes, spacing, phase, offset, 64 * rounds)
               for spacing in SAMPLE_SPACINGS for phase in range(spacing) for offset in range(spacing // 2))
    if peak > 2:
        failures.append(f"write queue reaches {peak} entries")
    return failures, peak, bests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--broken", choices=["fixed-window", "no-mask", "no-preload"],
                        help="run a deliberately wrong schedule, which must fail")
    args = parser.parse_args()

    cases = make_cases(args.cases, np.random.default_rng(args.seed))
    status = 0
    results = {}
    for num_lanes in (3, 4, 5, 6):
        failures, peak, results[num_lanes] = check(num_lanes, cases, args.broken)
        rounds = rounds_for(num_lanes)
        print(f"lanes {num_lanes}: {rounds} rounds, {64 * rounds} cycles, slot {slot_for(num_lanes)}, "
              f"queue peak {peak}: {'pass' if not failures else 'FAIL'}")
        for failure in failures[:5]:
            print(f"  {failure}")
        if failures:
            status = 1
    for num_lanes in (3, 5, 6):
        if results[num_lanes] != results[4]:
            print(f"lanes {num_lanes}: visit results differ from four lanes")
            status = 1
    print("lane check " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
