import numpy as np

ROOTS = (25, 29, 34)
LENGTH = 62
FFT_SIZE = 64


def frequency_sequence(nid2):
    root = ROOTS[nid2]
    n = np.arange(LENGTH)
    m = np.where(n < 31, n * (n + 1), (n + 1) * (n + 2))
    return np.exp(-1j * np.pi * root * m / 63)


def subcarriers():
    # 31 below dc, dc left empty, 31 above
    n = np.arange(LENGTH)
    return np.where(n < 31, n - 31, n - 30)


def frequency_grid(nid2):
    grid = np.zeros(FFT_SIZE, dtype=complex)
    grid[subcarriers() % FFT_SIZE] = frequency_sequence(nid2)
    return grid


def time_symbol(nid2):
    # unit mean power over the 64 samples
    return np.fft.ifft(frequency_grid(nid2)) * FFT_SIZE / np.sqrt(LENGTH)


def reference_signs(nid2):
    # 1 where the component is negative, and no component is near zero
    symbol = time_symbol(nid2)
    return (symbol.real < 0).astype(int), (symbol.imag < 0).astype(int)


def reference_rom():
    words = []
    signs = [reference_signs(nid2) for nid2 in range(3)]
    for t in range(FFT_SIZE):
        word = 0
        for nid2 in range(3):
            negative_i, negative_q = signs[nid2]
            word |= int(negative_i[t]) << (2 * nid2)
            word |= int(negative_q[t]) << (2 * nid2 + 1)
        words.append(word)
    return words


def quantized_symbol(nid2, amplitude):
    symbol = time_symbol(nid2) * amplitude
    i = np.floor(symbol.real + 0.5).astype(int)
    q = np.floor(symbol.imag + 0.5).astype(int)
    return i, q
