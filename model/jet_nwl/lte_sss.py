import numpy as np

from .lte_pss import FFT_SIZE, LENGTH, subcarriers

NUM_NID1 = 168


def m_sequence(taps):
    x = [0, 0, 0, 0, 1]
    while len(x) < 31:
        i = len(x) - 5
        x.append(sum(x[i + t] for t in taps) % 2)
    return np.array(x, dtype=int)


# generator bits x(i); the sequences themselves are 1 - 2 x(i)
S_BITS = m_sequence((2, 0))
C_BITS = m_sequence((3, 0))
Z_BITS = m_sequence((4, 2, 1, 0))
S_TILDE = 1 - 2 * S_BITS
C_TILDE = 1 - 2 * C_BITS
Z_TILDE = 1 - 2 * Z_BITS


def sss_indices(nid1):
    q_prime = nid1 // 30
    q = (nid1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = nid1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def index_table():
    return [sss_indices(nid1) for nid1 in range(NUM_NID1)]


def sss_sequence(nid1, nid2, subframe):
    # d(0..61) as +1/-1; subframe is 0 or 5
    m0, m1 = sss_indices(nid1)
    n = np.arange(31)
    s0 = S_TILDE[(n + m0) % 31]
    s1 = S_TILDE[(n + m1) % 31]
    c0 = C_TILDE[(n + nid2) % 31]
    c1 = C_TILDE[(n + nid2 + 3) % 31]
    z0 = Z_TILDE[(n + m0 % 8) % 31]
    z1 = Z_TILDE[(n + m1 % 8) % 31]
    d = np.zeros(LENGTH, dtype=int)
    if subframe == 0:
        d[0::2] = s0 * c0
        d[1::2] = s1 * c1 * z0
    elif subframe == 5:
        d[0::2] = s1 * c0
        d[1::2] = s0 * c1 * z1
    else:
        raise ValueError("subframe must be 0 or 5")
    return d


def frequency_grid(nid1, nid2, subframe):
    grid = np.zeros(FFT_SIZE, dtype=complex)
    grid[subcarriers() % FFT_SIZE] = sss_sequence(nid1, nid2, subframe)
    return grid


def symbol_at(grid, offset):
    # the periodic symbol at fractional sample offsets from its useful start
    k = np.arange(FFT_SIZE)
    k = np.where(k < FFT_SIZE // 2, k, k - FFT_SIZE)
    offset = np.atleast_1d(np.asarray(offset, dtype=float))
    phase = np.exp(2j * np.pi * np.outer(offset, k) / FFT_SIZE)
    return phase @ grid / np.sqrt(LENGTH)
