"""Bit-exact reference model of an Esja-SSB partition and of the top."""

import pathlib
import re

import numpy as np

import ssb_tables

REPO = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPO / "rtl" / "common" / "ssb_pkg.sv"


# Package constants

def _sv_literal(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(\d+)?'([bBhHdD])([0-9a-fA-F]+)", text)
    if match:
        base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
        return int(match.group(3), base)
    return int(text)


def read_package(path=PACKAGE_FILE):
    constants = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*(?:\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);")
    for match in pattern.finditer(pathlib.Path(path).read_text()):
        try:
            constants[match.group(1)] = _sv_literal(match.group(2))
        except ValueError:
            pass
    return constants


PACKAGE = read_package()
FWD512_SCALE = PACKAGE["FWD512_SCALE"]
INV512_SCALE = PACKAGE["INV512_SCALE"]
FWD256_SCALE = PACKAGE["FWD256_SCALE"]
TEMPLATE_SHIFT = PACKAGE["TEMPLATE_SHIFT"]
SSS_LANES = PACKAGE["SSS_LANES"]
PEAK_DEPTH = PACKAGE["PEAK_DEPTH"]
RESULT_DEPTH = PACKAGE["RESULT_DEPTH"]
WINDOW_BLOCKS_MAX = PACKAGE["WINDOW_BLOCKS_MAX"]
PERIOD_SAMPLES = PACKAGE["PERIOD_SAMPLES"]
PEAK_THRESHOLD_RESET = PACKAGE["PEAK_THRESHOLD_RESET"]
CAPTURE_THRESHOLD_RESET = PACKAGE["CAPTURE_THRESHOLD_RESET"]
EMPTY_WORD = PACKAGE["EMPTY_WORD"]


# Constant tables

_TWIDDLE = np.array(ssb_tables.twiddle_table(), dtype=np.int64)
TWIDDLE_COS = np.concatenate([_TWIDDLE[:, 0], -_TWIDDLE[:, 0]])
TWIDDLE_SIN = np.concatenate([_TWIDDLE[:, 1], -_TWIDDLE[:, 1]])

_TEMPLATE = np.array(ssb_tables.template_table(), dtype=np.int64)
TEMPLATE_RE = _TEMPLATE[:, :, 0]
TEMPLATE_IM = _TEMPLATE[:, :, 1]

SSS_X0, SSS_X1 = (np.array(x, dtype=np.int64) for x in ssb_tables.sss_m_sequences())


# Numbers

def r(x, n):
    """Round half up and shift right by n (arithmetic)."""
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat16(x):
    return np.clip(x, -32768, 32767)


def mulw(xr, xi, e, n):
    """Product of x and W^e with the table values, rounded by n bits."""
    e = np.asarray(e) % 512
    c = TWIDDLE_COS[e]
    s = TWIDDLE_SIN[e]
    return r(xr * c + xi * s, n), r(xi * c - xr * s, n)


def L6(v):
    """6-bit log metric: twice the leading-one position plus the bit below it, capped at 63."""
    v = int(v)
    if v < 2:
        return 0
    e = v.bit_length() - 1
    return min(2 * e + ((v >> (e - 1)) & 1), 63)


def M16(v):
    """16-bit order-keeping metric: leading-one position and the ten bits below it."""
    v = int(v)
    if v < 2:
        return 0
    e = v.bit_length() - 1
    mantissa = (v << 10 >> e) & 0x3FF
    return ((e & 0x3F) << 10) | mantissa


def bitrev(index, bits):
    index = np.asarray(index)
    out = np.zeros_like(index)
    for bit in range(bits):
        out |= ((index >> bit) & 1) << (bits - 1 - bit)
    return out


def _split(x):
    x = np.asarray(x)
    if np.iscomplexobj(x):
        return np.rint(x.real).astype(np.int64), np.rint(x.imag).astype(np.int64)
    if x.shape[-1] == 2 and x.ndim >= 2:
        return x[..., 0].astype(np.int64), x[..., 1].astype(np.int64)
    return x.astype(np.int64), np.zeros_like(x, dtype=np.int64)


# Transforms

def forward_stages(xr, xi, scale_mask, record=None):
    """Constant-geometry DIF transform over the last axis; natural in, bit-reversed out.

    A list given as record receives the (re, im) output of every stage.
    """
    size = xr.shape[-1]
    stages = size.bit_length() - 1
    half = size // 2
    k = np.arange(half)
    for stage in range(stages):
        ur, ui = xr[..., :half], xi[..., :half]
        vr, vi = xr[..., half:], xi[..., half:]
        e = ((k >> stage) << stage) * (512 // size)
        halves = (scale_mask >> stage) & 1
        br = np.empty_like(xr)
        bi = np.empty_like(xi)
        if halves:
            br[..., 0::2] = sat16(r(ur + vr, 1))
            bi[..., 0::2] = sat16(r(ui + vi, 1))
            dr, di = mulw(ur - vr, ui - vi, e, 15)
        else:
            br[..., 0::2] = sat16(ur + vr)
            bi[..., 0::2] = sat16(ui + vi)
            dr, di = mulw(ur - vr, ui - vi, e, 14)
        br[..., 1::2] = sat16(dr)
        bi[..., 1::2] = sat16(di)
        xr, xi = br, bi
        if record is not None:
            record.append((xr, xi))
    return xr, xi


def inverse_stages(xr, xi, scale_mask, record=None):
    """Constant-geometry DIT transform by W^-e over the last axis; bit-reversed in, natural out."""
    size = xr.shape[-1]
    stages = size.bit_length() - 1
    half = size // 2
    k = np.arange(half)
    for stage in range(stages):
        ur, ui = xr[..., 0::2], xi[..., 0::2]
        vr, vi = xr[..., 1::2], xi[..., 1::2]
        shift = stages - 1 - stage
        e = ((k >> shift) << shift) * (512 // size)
        tr, ti = mulw(vr, vi, 512 - e, 14)
        if (scale_mask >> stage) & 1:
            xr = sat16(np.concatenate([r(ur + tr, 1), r(ur - tr, 1)], axis=-1))
            xi = sat16(np.concatenate([r(ui + ti, 1), r(ui - ti, 1)], axis=-1))
        else:
            xr = sat16(np.concatenate([ur + tr, ur - tr], axis=-1))
            xi = sat16(np.concatenate([ui + ti, ui - ti], axis=-1))
        if record is not None:
            record.append((xr, xi))
    return xr, xi


def _as_complex(record):
    return [re + 1j * im for re, im in record]


def fft_forward(x, n=None, scale_mask=None, stages=None):
    """Forward transform of the engine. x: complex ints (complex array or (..., n, 2) ints).

    Returns a complex array holding integers, in bit-reversed order. A list given
    as stages receives every stage's output in the same form.
    """
    xr, xi = _split(x)
    size = xr.shape[-1] if n is None else n
    if xr.shape[-1] != size or size not in (256, 512):
        raise ValueError("transform size must be 256 or 512")
    if scale_mask is None:
        scale_mask = FWD512_SCALE if size == 512 else FWD256_SCALE
    record = []
    yr, yi = forward_stages(sat16(xr), sat16(xi), scale_mask, record)
    if stages is not None:
        stages.extend(_as_complex(record))
    return yr + 1j * yi


def fft_inverse(y, n=None, scale_mask=None, stages=None):
    """Inverse transform of the engine, bit-reversed in, natural out, as in fft_forward."""
    yr, yi = _split(y)
    size = yr.shape[-1] if n is None else n
    if yr.shape[-1] != size or size not in (256, 512):
        raise ValueError("transform size must be 256 or 512")
    if scale_mask is None:
        scale_mask = INV512_SCALE
    record = []
    zr, zi = inverse_stages(sat16(yr), sat16(yi), scale_mask, record)
    if stages is not None:
        stages.extend(_as_complex(record))
    return zr + 1j * zi


# Front end

CIC_BITS = 25


def nco_mix(xr, xi, step):
    phase = (np.arange(xr.shape[-1], dtype=np.int64) * step) % 128
    yr, yi = mulw(xr, xi, 4 * phase, 14)
    return sat16(yr), sat16(yi)


def _wrap(value, bits=CIC_BITS):
    value = value & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def cic_decimate(y):
    """Third-order CIC by 8 with wrap-around 25-bit state cleared at START."""
    mask = (1 << CIC_BITS) - 1
    i1 = np.cumsum(y) & mask
    i2 = np.cumsum(i1) & mask
    i3 = np.cumsum(i2) & mask
    count = y.shape[-1] // 8
    sampled = i3[7:8 * count:8]
    c1 = _wrap(np.diff(sampled, prepend=0))
    c2 = _wrap(np.diff(c1, prepend=0))
    c3 = _wrap(np.diff(c2, prepend=0))
    return sat16(r(c3, 9))


def front(iq, step):
    """NCO and decimator from START on. iq: complex ints, (n, 2) ints or 32-bit words."""
    iq = np.asarray(iq)
    if iq.ndim == 1 and not np.iscomplexobj(iq):
        words = iq.astype(np.int64) & 0xFFFFFFFF
        xr = ((words >> 16) ^ 0x8000) - 0x8000
        xi = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    else:
        xr, xi = _split(iq)
    yr, yi = nco_mix(xr, xi, step)
    return cic_decimate(yr), cic_decimate(yi)


# PSS block

CFO_BINS = (-2, -1, 0, 1, 2)
CORRELATIONS = [(u, c) for u in range(3) for c in CFO_BINS]
BITREV9 = bitrev(np.arange(512), 9)
BITREV8 = bitrev(np.arange(256), 8)


def pss_spectrum(window_re, window_im):
    """X of a 512-sample window, natural order."""
    xr, xi = forward_stages(np.asarray(window_re, np.int64), np.asarray(window_im, np.int64),
                            FWD512_SCALE)
    spectrum_re = np.empty(512, np.int64)
    spectrum_im = np.empty(512, np.int64)
    spectrum_re[BITREV9] = xr
    spectrum_im[BITREV9] = xi
    return spectrum_re, spectrum_im


def pss_correlations(spectrum_re, spectrum_im):
    """mag2 of lags 0 to 255 for the fifteen correlations, shape (15, 256)."""
    b = np.arange(512)
    shifted = np.array([(b + c) % 512 for _, c in CORRELATIONS])
    template_re = TEMPLATE_RE[[u for u, _ in CORRELATIONS]]
    template_im = TEMPLATE_IM[[u for u, _ in CORRELATIONS]]
    xr = spectrum_re[shifted]
    xi = spectrum_im[shifted]
    yr = sat16(r(xr * template_re + xi * template_im, TEMPLATE_SHIFT))
    yi = sat16(r(xi * template_re - xr * template_im, TEMPLATE_SHIFT))
    zr, zi = inverse_stages(yr[:, BITREV9], yi[:, BITREV9], INV512_SCALE)
    return zr[:, :256] ** 2 + zi[:, :256] ** 2


def pss_block(window_re, window_im, peak_threshold, block=0):
    """Peak test of one block: (offered peaks, candidate, the fifteen maxima).

    Each peak or maximum is (mag2, t, u, c); peaks are in correlation order.
    """
    mag2 = pss_correlations(*pss_spectrum(window_re, window_im))
    lags = np.argmax(mag2, axis=1)
    maxima = [(int(mag2[index, lag]), 256 * block + int(lag), u, c)
              for index, ((u, c), lag) in enumerate(zip(CORRELATIONS, lags))]
    candidate = maxima[int(np.argmax([m[0] for m in maxima]))]
    peaks = [m for m in maxima if m[0] >= peak_threshold]
    return peaks, candidate, maxima


# Peak list

def peak_word(metric, t, u, c):
    return (metric << 22) | ((t & 0x1FFFF) << 5) | (u << 3) | (c & 7)


def peak_fields(word):
    c = word & 7
    return {"metric": word >> 22, "t": (word >> 5) & 0x1FFFF, "u": (word >> 3) & 3,
            "c": c - 8 if c >= 4 else c}


class PeakList:
    def __init__(self, depth=PEAK_DEPTH):
        self.depth = depth
        self.words = []

    def insert(self, mag2, t, u, c):
        metric = L6(mag2)
        if len(self.words) == self.depth:
            if metric <= self.words[-1] >> 22:
                return False
            self.words.pop()
        position = len(self.words)
        while position > 0 and (self.words[position - 1] >> 22) < metric:
            position -= 1
        self.words.insert(position, peak_word(metric, t, u, c))
        return True


# Capture

SYMBOL_SPACING = 274


def capture(dec_re, dec_im, t, c):
    """Bins of symbols 1 to 3 with the CFO bin removed, natural order, shape (4, 256).

    Row 0 is unused. Bin b of a row holds SSB subcarrier (b + 120) mod 256.
    """
    bins_re = np.zeros((4, 256), np.int64)
    bins_im = np.zeros((4, 256), np.int64)
    i = np.arange(256)
    for k in (1, 2, 3):
        start = t + SYMBOL_SPACING * k
        xr, xi = mulw(dec_re[start:start + 256], dec_im[start:start + 256],
                      (c * (SYMBOL_SPACING * k + i)) % 512, 14)
        yr, yi = forward_stages(sat16(xr), sat16(xi), FWD256_SCALE)
        bins_re[k, BITREV8] = yr
        bins_im[k, BITREV8] = yi
    return bins_re, bins_im


def subcarrier_bin(k):
    return (np.asarray(k) - 120) % 256


# SSS search

def _sss_search_order():
    i = np.arange(1008)
    nid2 = i // 336
    group = (i // 112) % 3
    m1 = i % 112
    nid1 = 112 * group + m1
    return 3 * nid1 + nid2, nid1, nid2


SEARCH_NID, _SEARCH_NID1, _SEARCH_NID2 = _sss_search_order()


def sss_sequence(nid):
    nid1, nid2 = nid // 3, nid % 3
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    n = np.arange(127)
    return (1 - 2 * SSS_X0[(n + m0) % 127]) * (1 - 2 * SSS_X1[(n + m1) % 127])


SSS_MATRIX = np.array([sss_sequence(nid) for nid in SEARCH_NID], dtype=np.int64)


def sss_search(bins_re, bins_im, detail=False):
    """Search of all 1008 identities on symbol 2's bins: (N_ID, |acc|^2)."""
    elements = subcarrier_bin(56 + np.arange(127))
    acc_re = SSS_MATRIX @ bins_re[2, elements]
    acc_im = SSS_MATRIX @ bins_im[2, elements]
    power = acc_re * acc_re + acc_im * acc_im
    best = int(np.argmax(power))
    if detail:
        return int(SEARCH_NID[best]), int(power[best]), int(np.sort(power)[-2])
    return int(SEARCH_NID[best]), int(power[best])


# PBCH DMRS test

def gold_sequence(c_init, length):
    total = length + 1600
    x1 = np.zeros(total + 31, np.int64)
    x2 = np.zeros(total + 31, np.int64)
    x1[0] = 1
    x2[:31] = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) & 1
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) & 1
    return (x1[1600:1600 + length] + x2[1600:1600 + length]) & 1


def dmrs_positions(nid):
    """(symbol, subcarrier) of DMRS elements m = 0 to 143."""
    nu = nid % 4
    wide = 4 * np.arange(60) + nu
    narrow = 4 * np.arange(12) + nu
    symbols = np.concatenate([np.full(60, 1), np.full(24, 2), np.full(60, 3)])
    subcarriers = np.concatenate([wide, narrow, 192 + narrow, wide])
    return symbols, subcarriers


def dmrs_reference(nid, ibar):
    """(s0, s1) of the DMRS for N_ID and ibar, 144 elements each."""
    c_init = (1 << 11) * (ibar + 1) * (nid // 4 + 1) + (1 << 6) * (ibar + 1) + nid % 4
    sequence = gold_sequence(c_init, 288)
    return 1 - 2 * sequence[0::2], 1 - 2 * sequence[1::2]


def dmrs_test(bins_re, bins_im, nid, detail=False):
    """Test of the 8 ibar hypotheses: (ibar, metric, DMRS metric L6(metric >> 16))."""
    symbols, subcarriers = dmrs_positions(nid)
    yr = bins_re[symbols, subcarrier_bin(subcarriers)]
    yi = bins_im[symbols, subcarrier_bin(subcarriers)]
    metrics = []
    for ibar in range(8):
        s0, s1 = dmrs_reference(nid, ibar)
        pr = yr * s0 + yi * s1
        pi = yi * s0 - yr * s1
        metric = 0
        for low, high in ((0, 60), (60, 84), (84, 144)):
            sr = int(pr[low:high].sum())
            si = int(pi[low:high].sum())
            metric += sr * sr + si * si
        metrics.append(metric)
    best = int(np.argmax(metrics))
    if detail:
        return best, metrics[best], L6(metrics[best] >> 16), sorted(metrics)[-2]
    return best, metrics[best], L6(metrics[best] >> 16)


# Result table

def result_word(sss_power, nid, ibar, t, c, part_id, dmrs_metric):
    return ((M16(sss_power) << 48) | (nid << 38) | (ibar << 35) | ((t & 0x1FFFF) << 18)
            | ((c & 7) << 15) | ((part_id & 7) << 12) | ((dmrs_metric & 0x3F) << 6))


def result_fields(word):
    c = (word >> 15) & 7
    return {"sss": word >> 48, "nid": (word >> 38) & 0x3FF, "ibar": (word >> 35) & 7,
            "t": (word >> 18) & 0x1FFFF, "c": c - 8 if c >= 4 else c,
            "part": (word >> 12) & 7, "dmrs": (word >> 6) & 0x3F, "empty": word & 1}


class ResultTable:
    def __init__(self, depth=RESULT_DEPTH):
        self.depth = depth
        self.words = []

    def insert(self, word):
        self.words = sorted(self.words + [word], reverse=True)[:self.depth]

    def offer(self):
        return list(self.words) if self.words else [EMPTY_WORD]


# Copy

class CopyParams:
    def __init__(self, step=0, window_blocks=WINDOW_BLOCKS_MAX, peak_threshold=PEAK_THRESHOLD_RESET,
                 capture_threshold=CAPTURE_THRESHOLD_RESET, period=PERIOD_SAMPLES, part_id=0,
                 capture_entry=None, capture_after=None, cycles_per_sample=32,
                 ambiguous_blocks="skip"):
        self.step = step % 128
        self.window_blocks = min(max(window_blocks, 1), WINDOW_BLOCKS_MAX)
        self.peak_threshold = peak_threshold
        self.capture_threshold = capture_threshold
        self.period = period
        self.part_id = part_id
        self.capture_entry = capture_entry
        self.capture_after = capture_after
        self.cycles_per_sample = cycles_per_sample
        self.ambiguous_blocks = ambiguous_blocks


# The ring restarts when the SSS search and the DMRS test end, which depends on
# the RTL's cycle timing. We bound the restart between the sample after symbol 3
# and 32,768 cycles later, and CopyParams.ambiguous_blocks says whether a block
# that starts between the bounds is skipped or searched.
RESTART_CYCLES_MAX = 32768


def ring_restart_bounds(t, cycles_per_sample):
    low = ((t + 3 * SYMBOL_SPACING + 255) | 3) + 1
    per_decimated = 8 * cycles_per_sample
    return low, low + -(-RESTART_CYCLES_MAX // per_decimated)


class CopyOutcome:
    def __init__(self):
        self.peaks = []
        self.results = []
        self.request_results = None
        self.figures = {"blocks": 0, "captures": 0, "skipped": [], "ambiguous": [],
                        "missed": False}
        self.capture_log = []


def capture_result(dec_re, dec_im, t_capture, t_report, c, part_id):
    bins_re, bins_im = capture(dec_re, dec_im, t_capture, c)
    nid, sss_power, sss_second = sss_search(bins_re, bins_im, detail=True)
    ibar, dmrs_power, dmrs_metric, dmrs_second = dmrs_test(bins_re, bins_im, nid, detail=True)
    word = result_word(sss_power, nid, ibar, t_report, c, part_id, dmrs_metric)
    log = {"t": t_report, "t_capture": t_capture, "c": c, "nid": nid, "ibar": ibar,
           "sss_power": sss_power, "sss_second": sss_second, "dmrs_power": dmrs_power,
           "dmrs_second": dmrs_second, "word": word}
    return word, log


def copy_run(iq, params, decimated=None):
    """One copy from START: iq holds the input samples from START on."""
    dec_re, dec_im = decimated if decimated is not None else front(iq, params.step)
    count = dec_re.shape[0]
    outcome = CopyOutcome()
    figures = outcome.figures
    peaks = PeakList()
    table = ResultTable()
    restart_low = restart_high = 0

    def need(sample):
        if sample >= count:
            raise ValueError(f"input ends at decimated sample {count}, need {sample}")

    # search window
    for block in range(params.window_blocks):
        start = 256 * block
        need(start + 511)
        if start < restart_low:
            figures["skipped"].append(block)
            continue
        if start < restart_high:
            figures["ambiguous"].append(block)
            if params.ambiguous_blocks == "skip":
                continue
        found, candidate, _ = pss_block(dec_re[start:start + 512], dec_im[start:start + 512],
                                        params.peak_threshold, block)
        figures["blocks"] += 1
        for mag2, t, u, c in found:
            peaks.insert(mag2, t, u, c)
        mag2, t, u, c = candidate
        if mag2 >= params.capture_threshold:
            need(t + 3 * SYMBOL_SPACING + 255)
            word, log = capture_result(dec_re, dec_im, t, t, c, params.part_id)
            log.update(block=block, u=u, mag2=mag2)
            outcome.capture_log.append(log)
            table.insert(word)
            figures["captures"] += 1
            restart_low, restart_high = ring_restart_bounds(t, params.cycles_per_sample)
    outcome.peaks = list(peaks.words)
    outcome.results = table.offer()

    # requested capture
    if params.capture_entry is not None:
        current = params.capture_after // 8 - 1
        if params.capture_entry >= len(peaks.words):
            figures["missed"] = True
        else:
            entry = peak_fields(peaks.words[params.capture_entry])
            t = entry["t"]
            repeats = 0 if t > current else (current - t) // params.period + 1
            t_next = t + repeats * params.period
            need(t_next + 3 * SYMBOL_SPACING + 255)
            word, log = capture_result(dec_re, dec_im, t_next, t, entry["c"], params.part_id)
            log.update(request=params.capture_entry, u=entry["u"], margin=t_next - current)
            outcome.capture_log.append(log)
            table.insert(word)
            figures["captures"] += 1
        outcome.request_results = table.offer()

    figures["peak_count"] = len(outcome.peaks)
    figures["result_count"] = len(table.words)
    return outcome


# Top

def merge_report(offers):
    words = sorted((word for offer in offers for word in offer if word != EMPTY_WORD),
                   reverse=True)
    return words if words else [EMPTY_WORD]


def top_run(iq, steps, window_blocks, peak_threshold=PEAK_THRESHOLD_RESET,
            capture_threshold=CAPTURE_THRESHOLD_RESET, period=PERIOD_SAMPLES,
            capture_copy=None, capture_entry=None, capture_after=None, cycles_per_sample=32,
            ambiguous_blocks="skip"):
    """All eight copies from one START: (window report, request report, copy outcomes)."""
    outcomes = []
    for part_id, step in enumerate(steps):
        params = CopyParams(step, window_blocks, peak_threshold, capture_threshold, period,
                            part_id, cycles_per_sample=cycles_per_sample,
                            ambiguous_blocks=ambiguous_blocks)
        if capture_copy is not None:
            params.capture_after = capture_after
            params.capture_entry = capture_entry if part_id == capture_copy else None
        outcome = copy_run(iq, params)
        if capture_copy is not None and outcome.request_results is None:
            outcome.request_results = outcome.results
        outcomes.append(outcome)
    report = merge_report([o.results for o in outcomes])
    request_report = None
    if capture_copy is not None:
        request_report = merge_report([o.request_results for o in outcomes])
    return report, request_report, outcomes
