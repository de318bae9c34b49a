#!/usr/bin/env python3
"""Write the filter-bank unit test vectors into this folder.

stimulus.hex  one line a cycle: rst, in_valid, in_capture_en, in_i, in_q
expected.hex  16 bins a hop, bin 0 first, Q in bits 31:16 and I in 15:0
hops.hex      1 where a reset ends the hop before its bin 15 leaves
meta.hex      cycles, hops and the bin latency
"""
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent.parent / "model"))

from jet_nwl import filter_bank as model  # noqa: E402
from jet_nwl.filter_bank import FilterBank, LATENCY  # noqa: E402
from jet_nwl.fixedpoint import pack_iq, round_shift  # noqa: E402

SEED = 1401


class Builder:
    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.low = set()
        self.counted = 0
        self.last_valid = -100
        self.cap = []
        self.edges = [0]
        self.hop_edge = None
        self.r2 = None
        self.events = []

    def now(self):
        return len(self.rows)

    def emit(self, valid=0, i=None, q=None, rst=0):
        c = self.now()

        # drop armed for a bin: take the enable low in the cycle that shows it
        if self.r2 is not None and not rst:
            target, length, index = self.r2
            prev = self.rows[c - 1]
            count_next = self.edges[c] + (1 if (prev[2] and not prev[0]) else 0)
            if count_next == target:
                self.drop(c, length)
                self.events.append(("bin", index, length, c))
                self.r2 = None

        en = 0 if c in self.low else 1
        if i is None:
            i = self.rng.randrange(-2048, 2048)
            q = self.rng.randrange(-2048, 2048)
        self.rows.append([rst, valid, en, i, q])
        prev = self.rows[c - 1] if c >= 1 else [1, 0, 0, 0, 0]
        self.cap.append(1 if (prev[2] and not prev[0] and not rst) else 0)
        self.edges.append(self.edges[c] + self.cap[c])
        if rst:
            self.counted = 0
            self.hop_edge = None
        if valid:
            self.last_valid = c
            if en and not rst:
                self.counted += 1
                if self.counted % 8 == 0:
                    self.hop_edge = c + 1

    def drop(self, start, length):
        self.low.update(range(start, start + length))

    def sample(self, i=None, q=None, gap=None):
        if gap is None:
            gap = self.rng.choice([9, 9, 9, 10, 10, 11, 12])
        start = max(self.now(), self.last_valid + gap)
        while self.now() < start:
            self.emit()
        self.emit(valid=1, i=i, q=q)

    def samples(self, count, source=None):
        for _ in range(count):
            if source is None:
                self.sample()
            else:
                i, q = source()
                self.sample(i, q)

    def wait_offset(self, offset):
        while self.counted % 8 != offset:
            self.sample()

    def fall_drop(self, offset, align, length):
        # the enable falls at the sample's in_valid cycle plus align
        self.wait_offset(offset)
        gap = self.rng.choice([9, 10, 11])
        t = max(self.now() + 1, self.last_valid + gap)
        self.drop(t + align, length)
        self.events.append(("fall", offset, align, length))
        self.sample(gap=t - self.last_valid)

    def rise_drop(self, offset, align, length):
        # the enable rises at the sample's in_valid cycle plus align
        self.wait_offset(offset)
        start = max(self.now() + 1, self.last_valid + 9 - length + align)
        start += self.rng.randrange(0, 3)
        t = start + length - align
        self.drop(start, length)
        self.events.append(("rise", offset, align, length))
        while self.last_valid + 21 <= t:
            self.sample()
        self.sample(gap=t - self.last_valid)

    def bin_drop(self, index, length):
        # arm a drop for the cycle in which bin `index` of the next hop is shown
        self.wait_offset(0)
        while self.counted % 8 != 0 or self.hop_edge is None:
            self.sample()
        hop_end = self.hop_edge
        target = self.edges[hop_end] + LATENCY - 15 + index
        self.r2 = (target, length, index)

    def reset(self, cycles):
        self.emit()
        for _ in range(cycles):
            self.emit(rst=1)
        self.last_valid = -100


def full_scale_sources(rng):
    tone = [0]

    def dc_high():
        return 2047, 2047

    def dc_low():
        return -2048, -2048

    def alternate():
        tone[0] += 1
        return (2047, -2048) if tone[0] % 2 else (-2048, 2047)

    def bin_tone():
        tone[0] += 1
        angle = 2 * math.pi * 5 * tone[0] / 16
        return (max(-2048, min(2047, round(2047 * math.cos(angle)))),
                max(-2048, min(2047, round(2047 * math.sin(angle)))))

    def square():
        tone[0] += 1
        angle = 2 * math.pi * 3 * tone[0] / 16
        return (2047 if math.cos(angle) >= 0 else -2048,
                2047 if math.sin(angle) >= 0 else -2048)

    def extremes():
        return rng.choice([2047, -2048]), rng.choice([2047, -2048])

    return [dc_high, dc_low, alternate, bin_tone, square, extremes]


def crafted_window(sign_i, sign_q):
    # 128 samples whose hop drives every branch to its limit, each with the
    # sign that sign_i and sign_q give the branch
    window = []
    for t in range(128):
        age = 127 - t
        branch = age % 16
        coeff = model.PROTOTYPE[age]
        si = sign_i(branch) * (1 if coeff >= 0 else -1)
        sq = sign_q(branch) * (1 if coeff >= 0 else -1)
        window.append((2047 if si > 0 else -2048, 2047 if sq > 0 else -2048))
    return window


def build(rng):
    b = Builder(rng)
    b.reset(4)

    # first sample in the first cycle after reset
    b.emit(valid=1)
    b.samples(20 * 8 - 1)

    for source in full_scale_sources(rng):
        b.samples(3 * 8, source)

    # branches at their limits in patterns that saturate the butterflies
    patterns = [
        (lambda p: 1 if (p // 4) % 2 == 0 else -1, lambda p: 1 if p % 2 == 0 else -1),
        (lambda p: 1 if p % 2 == 0 else -1, lambda p: -1 if (p // 4) % 2 == 0 else 1),
        (lambda p: 1 if p % 4 < 2 else -1, lambda p: 1 if (p // 2) % 2 == 0 else -1),
        (lambda p: -1 if (p // 8) % 2 == 0 else 1, lambda p: 1 if p % 3 == 0 else -1),
    ]
    for sign_i, sign_q in patterns:
        b.wait_offset(0)
        for i, q in crafted_window(sign_i, sign_q):
            b.sample(i, q)

    # short and medium drops at every hop offset, falling and rising at,
    # one before and one after an in_valid
    for length in [1, 2, 5, 40]:
        for offset in range(8):
            for align in [-1, 0, 1]:
                b.fall_drop(offset, align, length)
                b.samples(8)
    for length in [2, 5, 40]:
        for offset in range(8):
            for align in [-1, 0, 1]:
                b.rise_drop(offset, align, length)
                b.samples(8)

    # drops of hundreds of cycles
    for offset in range(8):
        for align in [-1, 0, 1]:
            b.fall_drop(offset, align, rng.randrange(150, 450))
            b.samples(8)
            b.rise_drop(offset, align, rng.randrange(150, 450))
            b.samples(8)

    # drops while bins 0, 7 and 15 are on the port
    for index in [0, 7, 15]:
        for length in [1, 5, rng.randrange(200, 400)]:
            b.bin_drop(index, length)
            b.samples(24)

    # reset while bins stream out, then a reset inside a drop
    b.wait_offset(0)
    b.samples(8)
    while b.now() < b.last_valid + LATENCY - 8:
        b.emit()
    b.reset(3)
    b.emit(valid=1)
    b.samples(12 * 8 + 3)
    b.drop(b.now() + 2, 30)
    b.samples(1)
    b.reset(5)
    b.emit(valid=1)
    b.samples(10 * 8)

    while b.now() < b.last_valid + LATENCY + 40:
        b.emit()
    return b


def clips(values, shift):
    return sum(1 for v in values for part in v
               if not -32768 <= round_shift(part, shift) <= 32767)


def saturation_counts(fb, hop):
    # values of each stage before it saturates, for the coverage summary
    counts = [0, 0, 0, 0]
    sums = []
    for p in range(16):
        acc_i = 0
        acc_q = 0
        for j in range(8):
            sample = fb.history[p + 16 * j]
            acc_i += fb.prototype[p + 16 * j] * sample[0]
            acc_q += fb.prototype[p + 16 * j] * sample[1]
        sums.append((acc_i, acc_q))
    counts[0] = clips(sums, model.BRANCH_SHIFT)
    flip = 8 if hop % 2 else 0
    branches = fb.branches()
    x = [branches[n ^ flip] for n in range(16)]
    y = [[None] * 4 for _ in range(4)]
    for n2 in range(4):
        for k1 in range(4):
            total = model.butterfly(x[n2], x[n2 + 4], x[n2 + 8], x[n2 + 12], k1)
            counts[1] += clips([total], model.BUTTERFLY_SHIFT)
            a = model.scale_butterfly(total)
            wr, wi = model.TWIDDLES[n2 * k1]
            counts[2] += clips([(a[0] * wr - a[1] * wi, a[0] * wi + a[1] * wr)],
                               model.TWIDDLE_SHIFT)
            y[n2][k1] = model.rotate(a, n2 * k1)
    for k in range(16):
        total = model.butterfly(y[0][k % 4], y[1][k % 4], y[2][k % 4], y[3][k % 4], k // 4)
        counts[3] += clips([total], model.BUTTERFLY_SHIFT)
    return counts


def run_model(rows):
    fb = FilterBank()
    cycles = len(rows)
    cap = [0] * cycles
    for c in range(1, cycles):
        prev = rows[c - 1]
        cap[c] = 1 if (prev[2] and not prev[0] and not rows[c][0]) else 0
    edges = [0] * (cycles + 1)
    for e in range(1, cycles + 1):
        edges[e] = edges[e - 1] + cap[e - 1]

    hops = []
    for c, (rst, valid, en, i, q) in enumerate(rows):
        if rst:
            fb.reset()
            continue
        next_rst = rows[c + 1][0] if c + 1 < cycles else 0
        if valid and en and not next_rst:
            bins = fb.push(i, q)
            if bins is not None:
                hop = fb.count // 8 - 1
                hops.append({"end": c + 1, "bins": bins,
                             "clips": saturation_counts(fb, hop)})

    # a reset between the hop's end and its bin 15 loses the hop
    for hop in hops:
        target = edges[hop["end"]] + LATENCY
        last = None
        for e in range(hop["end"], cycles + 1):
            if edges[e] == target:
                last = e
                break
        killed = last is None
        if not killed:
            killed = any(rows[c][0] for c in range(hop["end"] - 1, min(last + 1, cycles)))
        hop["killed"] = killed
    return hops


def main():
    rng = random.Random(SEED)
    b = build(rng)
    hops = run_model(b.rows)

    with open(HERE / "stimulus.hex", "w") as f:
        f.write("// generated by tests/cases/filter_bank/generate.py\n")
        for rst, valid, en, i, q in b.rows:
            word = (rst << 26) | (valid << 25) | (en << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)
            f.write("%07x\n" % word)
    with open(HERE / "expected.hex", "w") as f:
        f.write("// generated by tests/cases/filter_bank/generate.py\n")
        for hop in hops:
            for i, q in hop["bins"]:
                f.write("%08x\n" % pack_iq(i, q))
    with open(HERE / "hops.hex", "w") as f:
        f.write("// generated by tests/cases/filter_bank/generate.py\n")
        for hop in hops:
            f.write("%x\n" % (1 if hop["killed"] else 0))
    with open(HERE / "meta.hex", "w") as f:
        f.write("// generated by tests/cases/filter_bank/generate.py\n")
        f.write("%08x\n%08x\n%08x\n" % (len(b.rows), len(hops), LATENCY))

    clipped = [sum(hop["clips"][stage] for hop in hops) for stage in range(4)]
    print("%d cycles, %d hops (%d lost to reset), %d drops"
          % (len(b.rows), len(hops), sum(h["killed"] for h in hops), len(b.events)))
    print("saturated values: branches %d, pass 1 %d, twiddles %d, bins %d" % tuple(clipped))


if __name__ == "__main__":
    main()
