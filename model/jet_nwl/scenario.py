import numpy as np

from .fixedpoint import saturate

SAMPLE_RATE = 15.36e6
BIN_SPACING = SAMPLE_RATE / 16
HALF_FRAME = 76800
FRAME = 2 * HALF_FRAME
SYMBOL = 1024
CP_FIRST = 80
CP_OTHER = 72
BURST = 2 * (CP_OTHER + SYMBOL)

# sss symbol start within a half-frame, slot 0 symbol 5
SSS_START = CP_FIRST + SYMBOL + 4 * (CP_OTHER + SYMBOL)
PSS_START = SSS_START + CP_OTHER + SYMBOL

PSS_ROOTS = (25, 29, 34)


def pss_sequence(nid2):
    root = PSS_ROOTS[nid2]
    n = np.arange(62)
    m = np.where(n < 31, n * (n + 1), (n + 1) * (n + 2))
    return np.exp(-1j * np.pi * root * m / 63)


def m_sequence(taps):
    x = [0, 0, 0, 0, 1]
    while len(x) < 31:
        i = len(x) - 5
        x.append(sum(x[i + t] for t in taps) % 2)
    return 1 - 2 * np.array(x)


S_TILDE = m_sequence((2, 0))
C_TILDE = m_sequence((3, 0))
Z_TILDE = m_sequence((4, 2, 1, 0))


def sss_indices(nid1):
    q_prime = nid1 // 30
    q = (nid1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = nid1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def sss_sequence(nid1, nid2, subframe):
    m0, m1 = sss_indices(nid1)
    n = np.arange(31)
    s0 = S_TILDE[(n + m0) % 31]
    s1 = S_TILDE[(n + m1) % 31]
    c0 = C_TILDE[(n + nid2) % 31]
    c1 = C_TILDE[(n + nid2 + 3) % 31]
    z0 = Z_TILDE[(n + m0 % 8) % 31]
    z1 = Z_TILDE[(n + m1 % 8) % 31]
    d = np.zeros(62)
    if subframe == 0:
        d[0::2] = s0 * c0
        d[1::2] = s1 * c1 * z0
    else:
        d[0::2] = s1 * c0
        d[1::2] = s0 * c1 * z1
    return d.astype(complex)


def ofdm_symbol(values):
    # 62 subcarriers around an unused dc, k = -31..-1 and 1..31
    spectrum = np.zeros(SYMBOL, complex)
    k = np.concatenate([np.arange(-31, 0), np.arange(1, 32)])
    spectrum[k % SYMBOL] = values
    body = np.fft.ifft(spectrum) * SYMBOL / np.sqrt(62)
    return np.concatenate([body[-CP_OTHER:], body])


def noise(index, shift):
    # counter hash, repeated bit for bit by the testbench
    h = (index * 0x9E3779B1) & 0xFFFFFFFF
    h ^= h >> 16
    h = (h * 0x85EBCA6B) & 0xFFFFFFFF
    h ^= h >> 13
    i = ((h & 0xFF) + ((h >> 8) & 0xFF) - 255) >> shift
    q = (((h >> 16) & 0xFF) + ((h >> 24) & 0xFF) - 255) >> shift
    return i, q


class Cell:
    def __init__(self, bin, nid1, nid2, offset_hz=0, start=0, amplitude=150.0):
        self.bin = bin
        self.nid1 = nid1
        self.nid2 = nid2
        self.offset_hz = offset_hz
        self.start = start
        self.amplitude = amplitude

    @property
    def identity(self):
        return 3 * self.nid1 + self.nid2

    @property
    def frequency(self):
        centre = self.bin if self.bin < 8 else self.bin - 16
        return centre * BIN_SPACING + self.offset_hz

    def bursts(self):
        # frequencies are held to 100 Hz steps, so the carrier phase repeats with the frame
        assert self.offset_hz % 100 == 0
        pss = ofdm_symbol(pss_sequence(self.nid2))
        for subframe in (0, 5):
            sss = ofdm_symbol(sss_sequence(self.nid1, self.nid2, subframe))
            first = self.start + (subframe // 5) * HALF_FRAME + SSS_START
            index = first + np.arange(BURST)
            rotation = np.exp(2j * np.pi * self.frequency * (index % FRAME) / SAMPLE_RATE)
            yield first % FRAME, self.amplitude * np.concatenate([sss, pss]) * rotation


class Signal:
    """Frame-periodic capture: cells' synchronization bursts over hashed noise."""

    def __init__(self, cells, noise_shift=2):
        self.cells = list(cells)
        self.noise_shift = noise_shift
        pieces = {}
        for cell in self.cells:
            for first, burst in cell.bursts():
                for n, value in enumerate(burst):
                    position = (first + n) % FRAME
                    pieces[position] = pieces.get(position, 0) + value
        self.regions = []
        positions = sorted(pieces)
        for position in positions:
            if self.regions and self.regions[-1][0] + len(self.regions[-1][1]) == position:
                self.regions[-1][1].append(pieces[position])
            else:
                self.regions.append((position, [pieces[position]]))
        self.values = {}
        for start, values in self.regions:
            for n, value in enumerate(values):
                i, q = noise(start + n, self.noise_shift)
                self.values[start + n] = (saturate(int(np.floor(value.real + 0.5)) + i, 12),
                                          saturate(int(np.floor(value.imag + 0.5)) + q, 12))

    def sample(self, index):
        position = index % FRAME
        if position in self.values:
            return self.values[position]
        return noise(position, self.noise_shift)

    def words(self):
        words = [FRAME, self.noise_shift, len(self.regions)]
        for start, values in self.regions:
            words += [start, len(values)]
        for start, values in self.regions:
            for n in range(len(values)):
                i, q = self.values[start + n]
                words.append(((q & 0xFFF) << 12) | (i & 0xFFF))
        return words
