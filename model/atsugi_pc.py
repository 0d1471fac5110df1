"""Bit-exact reference model of the Atsugi-PC datapath."""

import collections
import dataclasses
import functools

import numpy as np

SWEEP_SAMPLES = 4608
SWEEP_BINS = 2304
KEPT_BINS = 2048
WORDS_PER_SWEEP = 1024
FILTER_CENTER = 11
LENGTHS = (256, 512)
DEFAULT_LENGTH = 256

HALF_BAND = np.array(
    [-14, 0, 122, 0, -434, 0, 1151, 0, -2826, 0, 10193, 16384,
     10193, 0, -2826, 0, 1151, 0, -434, 0, 122, 0, -14], dtype=np.int64)


@functools.lru_cache(maxsize=None)
def bit_reversal(length):
    bits = length.bit_length() - 1
    return np.array([int(f"{p:0{bits}b}"[::-1], 2) for p in range(length)], dtype=np.int64)


@dataclasses.dataclass(frozen=True)
class Sizes:
    """Figures of one transform length that the rest of the datapath follows."""

    length: int

    def __post_init__(self):
        if self.length not in LENGTHS:
            raise ValueError(f"transform length {self.length} is not supported")

    @property
    def stride(self):
        return 3 * self.length // 4

    @property
    def lags(self):
        return self.stride

    @property
    def band_b_offset(self):
        return self.length // 8

    @property
    def history(self):
        return self.band_b_offset

    @property
    def reference_length(self):
        return self.length // 4

    @property
    def product_shift(self):
        return 15 + (512 // self.length).bit_length() - 1

    @property
    def windows_per_sweep(self):
        return SWEEP_BINS // self.stride

    @property
    def output_windows(self):
        return -(-KEPT_BINS // self.stride)

    @property
    def bitrev(self):
        return bit_reversal(self.length)


SIZES = {length: Sizes(length) for length in LENGTHS}

# Saturation and overflow events, counted by name over every call
events = collections.Counter()


def sat16(value, event=None):
    clipped = np.clip(value, -32768, 32767)
    if event is not None:
        events[event] += int(np.count_nonzero(clipped != value))
    return clipped


def pack_words(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    re = words & 0xFFFF
    im = (words >> 16) & 0xFFFF
    return re - ((re & 0x8000) << 1), im - ((im & 0x8000) << 1)


# Front end

def mix(i, q, phase, band):
    """Multiply by (-j)^p for band A and j^p for band B."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    p = np.asarray(phase) % 4
    if band == "b":
        p = (-p) % 4
    re = np.select([p == 0, p == 1, p == 2, p == 3], [i, q, -i, -q])
    im = np.select([p == 0, p == 1, p == 2, p == 3], [q, -i, -q, i])
    return re, im


def mix_decimate(i, q, sweep_start, band, taps=HALF_BAND):
    """Band samples t = 0, 1, ... of the stream that starts at input sample sweep_start.

    Input sample 0 is the first sample after smp_rst_n, so the filter history before it
    is zero. Band sample t is centered on input sample sweep_start + 2 t.
    """
    n = np.arange(len(i))
    re, im = mix(i, q, n - sweep_start, band)
    acc_re = np.convolve(re, taps)[:len(i)]
    acc_im = np.convolve(im, taps)[:len(i)]

    newest = np.arange(sweep_start + FILTER_CENTER, len(i), 2)
    band_re = (acc_re[newest] + 2048) >> 12
    band_im = (acc_im[newest] + 2048) >> 12
    return band_re, band_im


# Windows

def window_samples(band_re, band_im, j, band, length=DEFAULT_LENGTH):
    sizes = SIZES[length]
    first = sizes.stride * j + (sizes.band_b_offset if band == "b" else 0)
    t = first + np.arange(length)
    if t[-1] >= len(band_re):
        raise ValueError(f"window {j} of band {band} has not closed")
    valid = t >= 0
    re = np.where(valid, band_re[np.maximum(t, 0)], 0)
    im = np.where(valid, band_im[np.maximum(t, 0)], 0)
    return re, im


# Transform

def twiddle(exponent, inverse, length):
    angle = 2.0 * np.pi * np.asarray(exponent) / length
    c = np.floor(32767.0 * np.cos(angle) + 0.5).astype(np.int64)
    s = -np.floor(32767.0 * np.sin(angle) + 0.5).astype(np.int64)
    return (c, -s) if inverse else (c, s)


def _halve(a, b):
    total = sat16((a + b + 1) >> 1, "bf1_overflow")
    difference = sat16((a - b + 1) >> 1, "bf1_overflow")
    return total, difference


def _twiddle_exponents(block, length):
    quarter = np.arange(4)[:, None]
    n3 = np.arange(block // 4)[None, :]
    k1 = quarter >> 1
    k2 = quarter & 1
    return n3 * (k1 + 2 * k2) * (length // block)


def transform(re, im, inverse=False):
    """One pass of fft_pipeline over the last axis, natural order in, bit-reversed out.

    The transform length is the length of the last axis.
    """
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    lead = re.shape[:-1]
    length = re.shape[-1]
    if length not in LENGTHS:
        raise ValueError(f"transform length {length} is not supported")
    bits = length.bit_length() - 1

    for pair in range(bits // 2):
        block = length >> (2 * pair)
        shape = lead + (length // block, 4, block // 4)
        re = re.reshape(shape)
        im = im.reshape(shape)

        # BF I, span L/2
        sum_re, diff_re = _halve(re[..., :2, :], re[..., 2:, :])
        sum_im, diff_im = _halve(im[..., :2, :], im[..., 2:, :])
        re = np.concatenate([sum_re, diff_re], axis=-2)
        im = np.concatenate([sum_im, diff_im], axis=-2)

        # trivial rotation of the last quarter
        a = re[..., 3, :].copy()
        b = im[..., 3, :].copy()
        if inverse:
            re[..., 3, :] = sat16(-b, "rotation_saturation")
            im[..., 3, :] = a
        else:
            re[..., 3, :] = b
            im[..., 3, :] = sat16(-a, "rotation_saturation")

        # BF II, span L/4
        a_re, b_re = re[..., 0::2, :], re[..., 1::2, :]
        a_im, b_im = im[..., 0::2, :], im[..., 1::2, :]
        re = np.empty_like(re)
        im = np.empty_like(im)
        re[..., 0::2, :] = sat16(a_re + b_re, "bf2_saturation")
        re[..., 1::2, :] = sat16(a_re - b_re, "bf2_saturation")
        im[..., 0::2, :] = sat16(a_im + b_im, "bf2_saturation")
        im[..., 1::2, :] = sat16(a_im - b_im, "bf2_saturation")

        # twiddle, W^0 bypassed
        exponent = _twiddle_exponents(block, length)
        c, s = twiddle(exponent, inverse, length)
        product_re = sat16((re * c - im * s + (1 << 14)) >> 15, "twiddle_saturation")
        product_im = sat16((re * s + im * c + (1 << 14)) >> 15, "twiddle_saturation")
        bypass = exponent == 0
        re = np.where(bypass, re, product_re)
        im = np.where(bypass, im, product_im)

    # last stage of an odd stage count, span 1
    if bits % 2:
        re = re.reshape(lead + (length // 2, 2))
        im = im.reshape(lead + (length // 2, 2))
        re = np.stack(_halve(re[..., 0], re[..., 1]), axis=-1)
        im = np.stack(_halve(im[..., 0], im[..., 1]), axis=-1)
    return re.reshape(lead + (length,)), im.reshape(lead + (length,))


def natural_order(re, im):
    """Output positions to bins: bin k is at position bitrev(k)."""
    order = bit_reversal(re.shape[-1])
    return re[..., order], im[..., order]


# Reference pass

def reference_pass(ref_re, ref_im, length=DEFAULT_LENGTH):
    """Stored words of u_ref after the pass: conj(H[k]) at word k, as (re, im)."""
    if len(ref_re) > SIZES[length].reference_length:
        raise ValueError(f"reference of {len(ref_re)} samples is too long for length {length}")
    re = np.zeros(length, dtype=np.int64)
    im = np.zeros(length, dtype=np.int64)
    re[:len(ref_re)] = ref_re
    im[:len(ref_im)] = ref_im
    spectrum_re, spectrum_im = natural_order(*transform(re, im))
    return spectrum_re, sat16(-spectrum_im, "conjugate_saturation")


# Products and magnitudes

def multiply(x_re, x_im, h_re, h_im, shift):
    half = 1 << (shift - 1)
    p_re = sat16((x_re * h_re - x_im * h_im + half) >> shift, "product_saturation")
    p_im = sat16((x_re * h_im + x_im * h_re + half) >> shift, "product_saturation")
    return p_re, p_im


def correlate(x_re, x_im, spectrum, shift=None):
    """Forward pass, products and inverse pass of one window, every lag."""
    spectrum_re, spectrum_im = spectrum
    if shift is None:
        shift = SIZES[len(spectrum_re)].product_shift
    x_re, x_im = natural_order(*transform(x_re, x_im))
    p_re, p_im = multiply(x_re, x_im, spectrum_re, spectrum_im, shift)
    return natural_order(*transform(p_re, p_im, inverse=True))


def magnitude(r_re, r_im):
    a = np.abs(r_re)
    b = np.abs(r_im)
    larger = np.maximum(a, b)
    smaller = np.minimum(a, b)
    return larger + (smaller >> 2) + (smaller >> 3)


def window_magnitudes(band_samples, j, band, spectrum):
    """Kept lags of one window; the length is that of the stored spectrum."""
    length = len(spectrum[0])
    x_re, x_im = window_samples(*band_samples, j, band, length)
    r_re, r_im = correlate(x_re, x_im, spectrum)
    lags = SIZES[length].lags
    return magnitude(r_re[:lags], r_im[:lags])


# Combiner

def combine(mag_a, mag_b, history, gain_a, gain_b, delay):
    """One window: combined values for every kept lag and the next band B history.

    history holds the last band B lags of the previous window, as many as the band B
    offset, which is also the shift of band B lag 0 against band A lag 0.
    """
    lags = len(mag_a)
    offset = len(history)
    n = np.arange(lags)
    source = n + delay - offset
    from_window = mag_b[np.maximum(source, 0)]
    from_history = history[np.minimum(n + delay, offset - 1)]
    aligned_b = np.where(source >= 0, from_window, from_history)
    combined = (gain_a * mag_a + gain_b * aligned_b + 256) >> 9
    return np.minimum(combined, 65535), mag_b[lags - offset:].copy()


# Clutter average

def clutter(combined, average, first, weight):
    """One sweep of 2,048 bins: output values and the new averages."""
    if first:
        return combined.copy(), combined.copy()
    difference = combined - average
    return np.maximum(difference, 0), average + (difference >> weight)


def output_words(values):
    return (values[0::2] & 0xFFFF) | ((values[1::2] & 0xFFFF) << 16)


# Top level

@dataclasses.dataclass
class Config:
    gain_a: int = 256
    gain_b: int = 256
    delay_b: int = 0
    clutter_weight: int = 3


@dataclasses.dataclass
class Result:
    sweeps: list
    reference_a: np.ndarray
    reference_b: np.ndarray
    combined: list
    band_a: tuple
    band_b: tuple


def complete_sweeps(band_samples, length=DEFAULT_LENGTH):
    """Sweeps whose last band B window has closed."""
    sizes = SIZES[length]
    available = len(band_samples[0])
    last_sample = (sizes.stride * (sizes.windows_per_sweep - 1) + sizes.band_b_offset
                   + length - 1)
    return max(0, (available - 1 - last_sample) // SWEEP_BINS + 1)


def run(rx_i, rx_q, rx_sweep, ref_a, ref_b, config, start_sweep=0, length=DEFAULT_LENGTH):
    """Process the stream from its start_sweep-th rx_sweep.

    ref_a and ref_b are (re, im) pairs of at most a quarter of the length in time samples.
    Returns the output words of every complete sweep and the u_ref words after the
    reference pass.
    """
    sizes = SIZES[length]
    flags = np.flatnonzero(np.asarray(rx_sweep))
    sweep_start = int(flags[start_sweep])
    expected = sweep_start + SWEEP_SAMPLES * np.arange(len(rx_i))
    expected = expected[expected < len(rx_i)]
    missing = np.setdiff1d(expected, flags)
    if len(missing):
        raise ValueError(f"no rx_sweep at input sample {missing[0]}")

    spectrum_a = reference_pass(*ref_a, length)
    spectrum_b = reference_pass(*ref_b, length)

    band_a = mix_decimate(rx_i, rx_q, sweep_start, "a")
    band_b = mix_decimate(rx_i, rx_q, sweep_start, "b")
    sweep_count = complete_sweeps(band_b, length)

    history = window_magnitudes(band_b, -1, "b", spectrum_b)[sizes.lags - sizes.history:]
    average = None
    sweeps = []
    combined_sweeps = []
    for sweep in range(sweep_count):
        combined = np.zeros(SWEEP_BINS, dtype=np.int64)
        for window in range(sizes.windows_per_sweep):
            j = sizes.windows_per_sweep * sweep + window
            mag_a = window_magnitudes(band_a, j, "a", spectrum_a)
            mag_b = window_magnitudes(band_b, j, "b", spectrum_b)
            values, history = combine(mag_a, mag_b, history, config.gain_a,
                                      config.gain_b, config.delay_b)
            combined[sizes.stride * window:sizes.stride * (window + 1)] = values
        combined = combined[:KEPT_BINS]
        values, average = clutter(combined, average, sweep == 0, config.clutter_weight)
        combined_sweeps.append(combined)
        sweeps.append(output_words(values))

    return Result(sweeps=sweeps,
                  reference_a=pack_words(*spectrum_a),
                  reference_b=pack_words(*spectrum_b),
                  combined=combined_sweeps,
                  band_a=band_a,
                  band_b=band_b)
