import math

from .fixedpoint import round_saturate

BRANCHES = 16
TAPS = 8
HOP = 8
COEFF_BITS = 16
BRANCH_SHIFT = 11
BUTTERFLY_SHIFT = 2
TWIDDLE_SHIFT = 14

# enabled cycles from the port edge of a hop's last sample to bin 15 valid
LATENCY = 49


def design_prototype():
    # Blackman-windowed sinc cut off at half the channel spacing, in plain
    # Python so that every machine rounds it alike
    length = BRANCHES * TAPS
    centre = (length - 1) / 2
    taps = []
    for n in range(length):
        x = (n - centre) / BRANCHES
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        phase = 2 * math.pi * n / (length - 1)
        window = 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2 * phase)
        taps.append(sinc * window)

    # unit gain per branch (sum of 16 * 2^15), peak held below full scale
    limit = (1 << (COEFF_BITS - 1)) - 1
    scale = min(BRANCHES * (1 << 15) / sum(taps), limit / max(taps))
    return [int(math.floor(t * scale + 0.5)) for t in taps]


PROTOTYPE = design_prototype()


def twiddle(exponent):
    # exp(+j 2 pi e / 16) in Q2.14
    angle = 2 * math.pi * exponent / BRANCHES
    one = 1 << TWIDDLE_SHIFT
    return (int(math.floor(one * math.cos(angle) + 0.5)),
            int(math.floor(one * math.sin(angle) + 0.5)))


TWIDDLES = [twiddle(e) for e in range(10)]


def butterfly(x0, x1, x2, x3, k):
    # x0 + j^k x1 + (-1)^k x2 + (-j)^k x3, before scaling
    rot1 = [x1, (-x1[1], x1[0]), (-x1[0], -x1[1]), (x1[1], -x1[0])][k]
    rot2 = x2 if k % 2 == 0 else (-x2[0], -x2[1])
    rot3 = [x3, (x3[1], -x3[0]), (-x3[0], -x3[1]), (-x3[1], x3[0])][k]
    return (x0[0] + rot1[0] + rot2[0] + rot3[0],
            x0[1] + rot1[1] + rot2[1] + rot3[1])


def scale_butterfly(value):
    return (round_saturate(value[0], BUTTERFLY_SHIFT, 16),
            round_saturate(value[1], BUTTERFLY_SHIFT, 16))


def rotate(value, exponent):
    wr, wi = TWIDDLES[exponent]
    real = value[0] * wr - value[1] * wi
    imag = value[0] * wi + value[1] * wr
    return (round_saturate(real, TWIDDLE_SHIFT, 16),
            round_saturate(imag, TWIDDLE_SHIFT, 16))


def fft16(x):
    # radix 4 in two passes, pass 1 indexed [n2][k1]
    y = [[None] * 4 for _ in range(4)]
    for n2 in range(4):
        for k1 in range(4):
            a = scale_butterfly(butterfly(x[n2], x[n2 + 4], x[n2 + 8],
                                          x[n2 + 12], k1))
            y[n2][k1] = rotate(a, n2 * k1)
    bins = [None] * BRANCHES
    for k in range(BRANCHES):
        k1 = k % 4
        k2 = k // 4
        bins[k] = scale_butterfly(butterfly(y[0][k1], y[1][k1], y[2][k1],
                                            y[3][k1], k2))
    return bins


class FilterBank:
    LATENCY = LATENCY

    def __init__(self, prototype=None):
        self.prototype = list(PROTOTYPE if prototype is None else prototype)
        self.reset()

    def reset(self):
        self.history = [(0, 0)] * (BRANCHES * TAPS)
        self.count = 0

    def branches(self):
        # history[0] is the hop's last sample, and unwritten history is zero
        out = []
        for p in range(BRANCHES):
            acc_i = 0
            acc_q = 0
            for j in range(TAPS):
                sample = self.history[p + BRANCHES * j]
                coeff = self.prototype[p + BRANCHES * j]
                acc_i += coeff * sample[0]
                acc_q += coeff * sample[1]
            out.append((round_saturate(acc_i, BRANCH_SHIFT, 16),
                        round_saturate(acc_q, BRANCH_SHIFT, 16)))
        return out

    def push(self, i, q):
        self.history = [(i, q)] + self.history[:-1]
        self.count += 1
        if self.count % HOP:
            return None
        hop = self.count // HOP - 1
        return self.transform(self.branches(), hop)

    def transform(self, branches, hop):
        # odd hops take the branches rotated by eight, which is the
        # alternate-hop phase correction
        flip = HOP if hop % 2 else 0
        x = [branches[n ^ flip] for n in range(BRANCHES)]
        return fft16(x)
