"""Synthetic 30.72 MS/s IQ streams with NR SSBs (3GPP TS 38.211, sections 7.4.2 and 7.4.3)."""

import numpy as np

import ssb_model
import ssb_tables

INPUT_RATE = 30.72e6
FFT_SIZE = 2048
CP_LENGTH = 144
SYMBOL_LENGTH = FFT_SIZE + CP_LENGTH
RASTER_SPACING = 1.2e6
CFO_BIN_HZ = 7.5e3


class Cell:
    """One SSB: N_ID, ibar, PSS start t in decimated samples after START, raster offset, CFO bin."""

    def __init__(self, nid, t, raster=0, cfo_bin=0, ibar=0, level_dbfs=-12.0, seed=0):
        self.nid = nid
        self.t = t
        self.raster = raster
        self.cfo_bin = cfo_bin
        self.ibar = ibar
        self.level_dbfs = level_dbfs
        self.seed = seed

    def step(self):
        return (5 * self.raster) % 128


def ssb_grid(nid, ibar, rng):
    """Resource grid of the SSB, shape (4, 240), unit power per occupied element."""
    grid = np.zeros((4, 240), complex)
    pss = np.array(ssb_tables.pss_sequence(nid % 3), float)
    grid[0, 56:183] = pss
    grid[2, 56:183] = ssb_model.sss_sequence(nid)

    # PBCH data on every PBCH element, DMRS on top
    qpsk = ((1 - 2 * rng.integers(0, 2, (4, 240))) + 1j * (1 - 2 * rng.integers(0, 2, (4, 240))))
    qpsk /= np.sqrt(2)
    grid[1, :] = qpsk[1]
    grid[3, :] = qpsk[3]
    grid[2, 0:48] = qpsk[2, 0:48]
    grid[2, 192:240] = qpsk[2, 192:240]
    symbols, subcarriers = ssb_model.dmrs_positions(nid)
    s0, s1 = ssb_model.dmrs_reference(nid, ibar)
    grid[symbols, subcarriers] = (s0 + 1j * s1) / np.sqrt(2)
    return grid


def ssb_waveform(grid):
    """Four OFDM symbols with 144-sample cyclic prefixes, subcarrier 120 at DC."""
    symbols = []
    for row in grid:
        spectrum = np.zeros(FFT_SIZE, complex)
        spectrum[(np.arange(240) - 120) % FFT_SIZE] = row
        useful = np.fft.ifft(spectrum) * FFT_SIZE
        symbols.append(np.concatenate([useful[-CP_LENGTH:], useful]))
    return np.concatenate(symbols)


def stream(length, cells, start=0, noise_dbfs=-40.0, seed=1):
    """IQ stream of length input samples as complex ints; START comes before sample start.

    The PSS of a cell with timing t starts at input sample start + 8t - 4, which
    lines it up with decimated sample t behind the decimator's group delay.
    """
    rng = np.random.default_rng(seed)
    full_scale = 32768.0
    sigma = full_scale * 10 ** (noise_dbfs / 20) / np.sqrt(2)
    signal = rng.normal(0, sigma, length) + 1j * rng.normal(0, sigma, length)
    n = np.arange(length)
    for cell in cells:
        cell_rng = np.random.default_rng(cell.seed)
        waveform = ssb_waveform(ssb_grid(cell.nid, cell.ibar, cell_rng))
        rms = np.sqrt(np.mean(np.abs(waveform) ** 2))
        waveform *= full_scale * 10 ** (cell.level_dbfs / 20) / rms
        first = start + 8 * cell.t - 4 - CP_LENGTH
        low, high = max(first, 0), min(first + waveform.size, length)
        if high <= low:
            continue
        frequency = cell.raster * RASTER_SPACING + cell.cfo_bin * CFO_BIN_HZ
        rotation = np.exp(2j * np.pi * frequency / INPUT_RATE * n[low:high])
        signal[low:high] += waveform[low - first:high - first] * rotation
    re = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)
    return re + 1j * im


def words(iq):
    iq = np.asarray(iq)
    re = np.rint(iq.real).astype(np.int64) & 0xFFFF
    im = np.rint(iq.imag).astype(np.int64) & 0xFFFF
    return (re << 16) | im
