"""Self-checks of the reference model against floating-point and independent references."""

import sys

import numpy as np

import ssb_model as model
import ssb_signal as signal

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def dft_bitrev(x, size):
    return np.fft.fft(x)[model.bitrev(np.arange(size), size.bit_length() - 1)]


@check
def forward_matches_dft():
    rng = np.random.default_rng(1)
    for size in (256, 512):
        x = rng.integers(-300, 300, size) + 1j * rng.integers(-300, 300, size)
        reference = dft_bitrev(x, size)
        assert np.max(np.abs(model.fft_forward(x, size, 0) - reference)) < 40
        scaled = model.fft_forward(x, size, (1 << (size.bit_length() - 1)) - 1)
        assert np.max(np.abs(scaled - reference / size)) < 6


@check
def inverse_matches_idft():
    rng = np.random.default_rng(2)
    for size in (256, 512):
        y = rng.integers(-30, 30, size) + 1j * rng.integers(-30, 30, size)
        order = model.bitrev(np.arange(size), size.bit_length() - 1)
        reference = np.fft.ifft(y) * size
        assert np.max(np.abs(model.fft_inverse(y[order], size, 0) - reference)) < 20


@check
def cic_matches_fir():
    rng = np.random.default_rng(4)
    y = rng.integers(-32768, 32768, 8000)
    box = np.ones(8, np.int64)
    taps = np.convolve(np.convolve(box, box), box)
    reference = model.sat16(model.r(np.convolve(y, taps)[7:8000:8], 9))
    assert np.array_equal(model.cic_decimate(y), reference)


@check
def nco_brings_raster_to_dc():
    n = np.arange(4096)
    for raster in (-10, -3, 2, 11):
        tone = np.rint(8000 * np.exp(2j * np.pi * 5 * raster * n / 128))
        re, im = model.nco_mix(tone.real.astype(np.int64), tone.imag.astype(np.int64),
                               (5 * raster) % 128)
        assert np.std(re) < 2 and np.std(im) < 2


@check
def log_metric_matches_package_function():
    def log_metric6(value):
        metric = 0
        for bit in range(1, 32):
            if (value >> bit) & 1:
                metric = 2 * bit + ((value >> (bit - 1)) & 1)
        return min(metric, 63)

    rng = np.random.default_rng(5)
    values = [0, 1, 2, 3, 4, 5, 6, 7, 2**31, 2**32 - 1] + list(rng.integers(0, 2**32, 2000))
    assert all(model.L6(int(v)) == log_metric6(int(v)) for v in values)


@check
def m16_keeps_order():
    rng = np.random.default_rng(6)
    values = sorted(int(v) for v in rng.integers(0, 2**46, 3000))
    metrics = [model.M16(v) for v in values]
    assert metrics == sorted(metrics)
    assert model.M16(3) == 0x600 and model.M16(1) == 0


@check
def gold_matches_shift_register():
    def reference(c_init, length):
        x1, x2 = 1, c_init
        out = []
        for n in range(1600 + length):
            if n >= 1600:
                out.append((x1 ^ x2) & 1)
            x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
            x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
        return out

    for c_init in (0, 1, 12345, 2**31 - 1):
        assert list(model.gold_sequence(c_init, 64)) == reference(c_init, 64)


@check
def sss_sequences_are_distinct():
    assert np.array_equal(model.sss_sequence(0),
                          (1 - 2 * model.SSS_X0) * (1 - 2 * model.SSS_X1))
    assert len({tuple(row) for row in model.SSS_MATRIX}) == 1008
    assert sorted(model.SEARCH_NID) == list(range(1008))


@check
def peak_list_rules():
    peaks = model.PeakList(depth=3)
    peaks.insert(1 << 20, 1, 0, 0)
    peaks.insert(1 << 20, 2, 0, 0)
    peaks.insert(1 << 22, 3, 0, 0)
    assert [model.peak_fields(w)["t"] for w in peaks.words] == [3, 1, 2]
    assert not peaks.insert(1 << 20, 4, 0, 0)
    assert peaks.insert(1 << 21, 5, 1, -2)
    assert [model.peak_fields(w)["t"] for w in peaks.words] == [3, 5, 1]
    assert model.peak_fields(peaks.words[1]) == {"metric": 42, "t": 5, "u": 1, "c": -2}


@check
def result_table_and_merge():
    table = model.ResultTable()
    assert table.offer() == [model.EMPTY_WORD]
    for word in (5 << 20, 9 << 20, 1 << 20, 7 << 20, 3 << 20):
        table.insert(word)
    assert table.offer() == [9 << 20, 7 << 20, 5 << 20, 3 << 20]
    assert model.merge_report([[1], [1]]) == [1]
    assert model.merge_report([[1], [8 << 20, 2 << 20], [5 << 20]]) == [8 << 20, 5 << 20, 2 << 20]


@check
def ssb_found_at_every_cfo_bin():
    for cfo in model.CFO_BINS:
        cell = signal.Cell(3 * 101 + (cfo % 3), 300, raster=2, cfo_bin=cfo, ibar=cfo + 3,
                           seed=cfo + 10)
        iq = signal.stream(8 * 1500, [cell], noise_dbfs=-30)
        outcome = model.copy_run(iq, model.CopyParams(cell.step(), 3, 0x80000, 0x200000))
        fields = model.result_fields(outcome.results[0])
        assert (fields["nid"], fields["ibar"], fields["t"], fields["c"]) == \
            (cell.nid, cell.ibar, cell.t, cfo), fields


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
            print(f"PASS {function.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
