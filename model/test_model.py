"""Checks of the model against floating-point references."""

import functools
import sys
import traceback

import numpy as np

import atsugi_pc as model
import gen_cases

# Rounding tolerances, per component, in output LSB
#
# Each halving butterfly adds 0 or 1/2 (mean 1/4, variance 1/16) to every component, and
# each twiddle stage adds a rounding error of variance 1/12. An error entering after stage
# s passes through a transform of length / 2^s points with the halvings that remain, which
# sets its gain to bin 0 (for the mean) and its power gain (for the variance). At 512 this
# gives a mean of 1/4 x (16 + 8 + 4 + 2 + 1) = 7.75 and a variance of 5/16 + 4/12 x 1/2 =
# 0.48 per pass. Each non-bypassed twiddle has a gain of 1 - 2^-15 and an error within
# 0.71 / 32767 in magnitude and angle, which bounds the relative error of one pass by
# 4 x 2.4 x 2^-15 = 3e-4 of the largest output.
PASS_RELATIVE = 3e-4

# Largest |H| / 2^15 of the band A reference that the correlation tolerance allows
SPECTRUM_BOUND = {512: 0.46, 256: 0.66}

# Band amplitude of a full-scale input tone (2,047 through the decimator's gain of 8)
FULL_SCALE_ECHO = 16376


def halvings(length):
    return (length.bit_length()) // 2


def pass_error(length):
    """Mean error at bin 0 and error variance of one pass."""
    stages = length.bit_length() - 1
    bias = 0.0
    variance = 0.0
    for stage in range(1, stages + 1):
        points = length >> stage
        later_halvings = sum(1 for later in range(stage + 1, stages + 1) if later % 2)
        if stage % 2:
            bias += 0.25 * points / 2 ** later_halvings
            variance += points / 4 ** later_halvings / 16
        elif points >= 2:
            variance += points / 4 ** later_halvings / 12
    return bias, variance


def fft_tolerance(length):
    bias, variance = pass_error(length)
    return bias + 6 * np.sqrt(variance)


def correlation_tolerance(length):
    """The product rounding (variance 1/12 per bin) and the forward pass errors scaled by
    |H| over the product scale pass through the inverse pass, and three passes add their
    relative errors."""
    bias, variance = pass_error(length)
    inverse_gain = length / 4 ** halvings(length)
    bound = SPECTRUM_BOUND[length] * 2.0 ** (15 - model.SIZES[length].product_shift)
    total_variance = variance + inverse_gain / 12 + bound ** 2 * variance * inverse_gain
    total_bias = bias + bias * bound * np.sqrt(2) / 2 ** halvings(length)
    return total_bias + 6 * np.sqrt(total_variance), 3 * PASS_RELATIVE


class CheckFailed(AssertionError):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def local_peaks(values, threshold):
    padded = np.concatenate([[-np.inf], values, [-np.inf]])
    peaks = np.flatnonzero((padded[1:-1] >= padded[:-2]) & (padded[1:-1] >= padded[2:]))
    return peaks[values[peaks] > threshold]


def edge_lags(length):
    """First, middle and last kept lag."""
    lags = model.SIZES[length].lags
    return (0, length // 2 - 1, lags - 1)


# R2: correlation lags of one window

def check_correlation(length, target_lags=None, expected_lags=None, convolution=False, trials=40):
    target_lags = target_lags or edge_lags(length)
    expected_lags = expected_lags or target_lags
    lags = model.SIZES[length].lags
    rng = np.random.default_rng(11)
    ref_re, ref_im = gen_cases.reference(gen_cases.CHIRP_A, length)
    h = ref_re + 1j * ref_im
    spectrum = model.reference_pass(ref_re, ref_im, length)
    bound = SPECTRUM_BOUND[length] * 32768
    require(np.abs(spectrum[0]).max() < bound and np.abs(spectrum[1]).max() < bound,
            "reference spectrum larger than the tolerance assumes")
    absolute, relative = correlation_tolerance(length)

    worst = 0.0
    for _ in range(trials):
        x = (rng.normal(size=length) + 1j * rng.normal(size=length)) * 200
        for lag, amplitude in zip(target_lags, (3000, 2000, 1000)):
            x[lag:lag + len(h)] += amplitude * np.exp(2j * np.pi * rng.random()) * h / np.abs(h).max()
        x_re = np.round(x.real).astype(np.int64)
        x_im = np.round(x.imag).astype(np.int64)
        x = x_re + 1j * x_im

        model.events.clear()
        r_re, r_im = model.correlate(x_re, x_im, spectrum)
        require(sum(model.events.values()) == 0, f"saturation in the correlation: {dict(model.events)}")
        r = (r_re + 1j * r_im)[:lags]

        if convolution:
            direct = np.convolve(x, h)[len(h) - 1:len(h) - 1 + lags]
        else:
            direct = np.array([np.sum(x[m:m + len(h)] * np.conj(h)) for m in range(lags)])
        direct = direct * length / 2.0 ** (model.SIZES[length].product_shift + 3 * halvings(length))

        tolerance = absolute + relative * np.abs(direct).max()
        error = np.maximum(np.abs((r - direct).real), np.abs((r - direct).imag))
        require(error.max() <= tolerance,
                f"correlation error {error.max():.2f} at lag {error.argmax()} over {tolerance:.2f}")
        worst = max(worst, error.max())

        peaks = local_peaks(np.abs(r), 0.25 * np.abs(r).max())
        require(sorted(peaks) == sorted(expected_lags),
                f"correlation peaks at lags {peaks.tolist()}, expected {list(expected_lags)}")
    return f"worst error {worst:.2f} LSB, tolerance {absolute:.2f} + {relative:.0e} of the peak"


# R-256-2: matched full-scale echo

def check_full_scale_echo(length, shift=None):
    """An echo at the largest band amplitude against a full-scale chirp of the longest
    reference, at every kept lag, must correlate without saturating."""
    sizes = model.SIZES[length]
    samples = sizes.reference_length
    time = np.arange(samples) / gen_cases.BAND_RATE
    peaks = []
    for shape in (gen_cases.CHIRP_A, gen_cases.CHIRP_B):
        spectrum = model.reference_pass(*gen_cases.clipped_reference(shape, length, overdrive=1.0),
                                        length)
        pulse = FULL_SCALE_ECHO * gen_cases.chirp(time, **shape,
                                                  duration=gen_cases.chirp_duration(length),
                                                  edge_fraction=0)
        x = np.zeros((sizes.lags, length), complex)
        for lag in range(sizes.lags):
            x[lag, lag:lag + samples] = pulse
        model.events.clear()
        r_re, r_im = model.correlate(np.round(x.real).astype(np.int64),
                                     np.round(x.imag).astype(np.int64), spectrum, shift)
        require(sum(model.events.values()) == 0,
                f"saturation with a full-scale echo: {dict(model.events)}")
        magnitude = np.abs(r_re + 1j * r_im)[:, :sizes.lags]
        require(np.array_equal(magnitude.argmax(axis=1), np.arange(sizes.lags)),
                "a full-scale echo peaks away from its lag")
        peaks.append(int(np.maximum(np.abs(r_re), np.abs(r_im)).max()))
    return f"largest component {max(peaks)} at lags 0 to {sizes.lags - 1}, no saturation"


# R1: band B targets through the combiner

# (window, lag) pairs at the start of a window, which the history covers for larger
# delays, and at the end, which the history carries into the next window
R1_LAGS = {
    512: [(0, 0), (0, 80), (1, 10), (1, 50), (2, 20), (2, 60), (3, 30), (3, 70), (4, 40),
          (1, 360), (3, 383)],
    256: [(0, 0), (0, 40), (2, 5), (2, 25), (4, 10), (4, 30), (6, 15), (6, 35), (8, 20),
          (2, 180), (6, 191)],
}


def band_b_stream(targets, length, sweep_start=200, amplitude=150.0):
    samples = sweep_start + model.SWEEP_SAMPLES + 600
    reflectivity = np.zeros(samples, complex)
    for window, lag in targets:
        gen_cases.place(reflectivity, sweep_start, 0,
                        gen_cases.band_b_position(window, lag, length), amplitude)
    signal = gen_cases.echoes(reflectivity, gen_cases.CHIRP_B, "b", sweep_start, length)
    i, q, clipped = gen_cases.quantize(signal)
    require(not clipped.any(), "test stream clips")
    sweep = np.zeros(samples, dtype=np.int64)
    sweep[sweep_start::model.SWEEP_SAMPLES] = 1
    return i, q, sweep


def check_band_b_bins(length, shift=0):
    sizes = model.SIZES[length]
    i, q, sweep = band_b_stream(R1_LAGS[length], length)
    references = (gen_cases.reference(gen_cases.CHIRP_A, length),
                  gen_cases.reference(gen_cases.CHIRP_B, length))
    summary = []
    for delay in (0, 5, 32):
        config = model.Config(gain_a=256, gain_b=256, delay_b=delay, clutter_weight=3)
        result = model.run(i, q, sweep, *references, config, length=length)
        combined = result.combined[0]

        expected = sorted(sizes.stride * window + sizes.band_b_offset + lag - delay + shift
                          for window, lag in R1_LAGS[length])
        peaks = local_peaks(combined, 0.3 * combined.max())
        require(peaks.tolist() == expected,
                f"delay {delay}: band B peaks at bins {peaks.tolist()}, expected {expected}")
        heights = combined[peaks]
        require(heights.min() > 0.8 * heights.max(),
                f"delay {delay}: peak heights {heights.min()} to {heights.max()}")
        summary.append(f"d={delay} peaks {heights.min()} to {heights.max()}")
    return ", ".join(summary)


# Transform against numpy.fft

def check_transform(length, order=None, trials=400):
    order = model.bit_reversal(length) if order is None else order
    angle = 2 * np.pi * np.arange(length) / length
    fraction = np.abs(np.concatenate([32767 * np.cos(angle), 32767 * np.sin(angle)]) % 1 - 0.5)
    require(fraction.min() > 1e-6, "a twiddle value lies within 1e-6 of a rounding tie")

    scale = 2 ** halvings(length)
    tolerance_floor = fft_tolerance(length)
    rng = np.random.default_rng(12)
    worst = {}
    for inverse in (False, True):
        x = (rng.integers(-4000, 4001, (trials, length))
             + 1j * rng.integers(-4000, 4001, (trials, length)))
        model.events.clear()
        out_re, out_im = model.transform(x.real.astype(np.int64), x.imag.astype(np.int64), inverse)
        require(sum(model.events.values()) == 0, f"saturation in the transform: {dict(model.events)}")
        result = (out_re + 1j * out_im)[:, order]

        if inverse:
            expected = np.fft.ifft(x) * length / scale
        else:
            expected = np.fft.fft(x) / scale
        tolerance = tolerance_floor + PASS_RELATIVE * np.abs(expected).max()
        error = np.maximum(np.abs((result - expected).real), np.abs((result - expected).imag))
        name = "inverse" if inverse else "forward"
        require(error.max() <= tolerance, f"{name} error {error.max():.2f} over {tolerance:.2f}")
        worst[name] = error.max()
    return (f"forward {worst['forward']:.2f}, inverse {worst['inverse']:.2f} LSB, "
            f"tolerance {tolerance_floor:.2f} + {PASS_RELATIVE:.0e} of the peak, scale 1/{scale}")


# Reference pass

def check_reference_pass(length, conjugate=True):
    """Stored words against the conjugate spectrum of the zero-padded reference."""
    ref_re, ref_im = gen_cases.reference(gen_cases.CHIRP_B, length)
    stored_re, stored_im = model.reference_pass(ref_re, ref_im, length)
    padded = np.zeros(length, complex)
    padded[:len(ref_re)] = ref_re + 1j * ref_im
    spectrum = np.fft.fft(padded) / 2 ** halvings(length)
    expected = np.conj(spectrum) if conjugate else spectrum
    stored = stored_re + 1j * stored_im
    tolerance = fft_tolerance(length) + PASS_RELATIVE * np.abs(expected).max()
    error = np.maximum(np.abs((stored - expected).real), np.abs((stored - expected).imag))
    require(error.max() <= tolerance, f"stored spectrum error {error.max():.2f} over {tolerance:.2f}")

    too_long = np.ones(model.SIZES[length].reference_length + 1, dtype=np.int64)
    try:
        model.reference_pass(too_long, too_long, length)
    except ValueError:
        pass
    else:
        raise CheckFailed(f"a reference of {len(too_long)} samples was accepted")
    return f"{length} words within {error.max():.2f} LSB of the conjugate spectrum"


# Clutter recursion

def check_clutter(length, weight_error=0):
    """Output words against the recursion run bin by bin on the combined values."""
    sizes = model.SIZES[length]
    i, q, sweep = band_b_stream(R1_LAGS[length], length)
    samples = len(i)
    extra = 2 * model.SWEEP_SAMPLES
    rng = np.random.default_rng(13)
    i = np.concatenate([i, rng.integers(-200, 201, extra)])
    q = np.concatenate([q, rng.integers(-200, 201, extra)])
    sweep = np.concatenate([sweep, np.zeros(extra, dtype=np.int64)])
    sweep[np.flatnonzero(sweep)[0]::model.SWEEP_SAMPLES] = 1
    config = model.Config(gain_a=700, gain_b=300, delay_b=3, clutter_weight=2)
    references = (gen_cases.reference(gen_cases.CHIRP_A, length),
                  gen_cases.reference(gen_cases.CHIRP_B, length))
    result = model.run(i, q, sweep, *references, config, length=length)
    require(len(result.sweeps) >= 2, f"only {len(result.sweeps)} sweeps from {samples + extra} samples")

    weight = config.clutter_weight + weight_error
    average = None
    for number, (combined, words) in enumerate(zip(result.combined, result.sweeps)):
        require(len(combined) == model.KEPT_BINS and len(words) == model.WORDS_PER_SWEEP,
                f"sweep {number} has {len(combined)} bins and {len(words)} words")
        expected = []
        if average is None:
            expected = [int(c) for c in combined]
            average = expected.copy()
        else:
            for b, c in enumerate(combined):
                difference = int(c) - average[b]
                expected.append(max(difference, 0))
                average[b] += difference // 2 ** weight
        low = [int(w) & 0xFFFF for w in words]
        high = [int(w) >> 16 for w in words]
        require(low == expected[0::2] and high == expected[1::2],
                f"sweep {number}: output words differ from the recursion")
    return f"{len(result.sweeps)} sweeps of {sizes.windows_per_sweep} windows"


# Half-band decimator

def response_db(coefficients, frequency):
    k = np.arange(len(coefficients))
    gain = np.abs(np.exp(-2j * np.pi * np.outer(frequency / gen_cases.INPUT_RATE, k)) @ coefficients)
    return 20 * np.log10(gain / 32768)


def tone_gain_db(coefficients, offset, length=4096):
    """Bit-exact band A output for a tone at 5 MHz + offset, against the ideal gain of 8."""
    n = np.arange(length)
    tone = 2000 * np.exp(2j * np.pi * (5e6 + offset) * n / gen_cases.INPUT_RATE)
    i, q, _ = gen_cases.quantize(tone)
    y_re, y_im = model.mix_decimate(i, q, 0, "a", np.asarray(coefficients, dtype=np.int64))

    y = (y_re + 1j * y_im)[64:]
    t = np.arange(64, 64 + len(y))
    alias = (offset + gen_cases.BAND_RATE / 2) % gen_cases.BAND_RATE - gen_cases.BAND_RATE / 2
    expected = np.exp(2j * np.pi * alias * 2 * t / gen_cases.INPUT_RATE)
    amplitude = np.abs(np.vdot(expected, y)) / len(y)
    return 20 * np.log10(amplitude / (8 * 2000))


def check_half_band(coefficients=model.HALF_BAND, ripple_db=0.01, stop_db=63.0):
    require(int(np.sum(coefficients)) == 32768, f"coefficients sum to {np.sum(coefficients)}")

    passband = response_db(coefficients, np.linspace(0, 2.5e6, 2001))
    stopband = response_db(coefficients, np.linspace(7.5e6, 10e6, 2001))
    ripple = passband.max() - passband.min()
    attenuation = -stopband.max()
    require(ripple <= ripple_db, f"pass band ripple {ripple:.4f} dB over {ripple_db} dB")
    require(attenuation >= stop_db, f"stop band attenuation {attenuation:.2f} dB under {stop_db} dB")

    # Tones at offsets that are not simple fractions of the sample rate, so that the
    # quantization errors do not repeat and add up at the measured frequency
    pass_offsets = np.array([0.0, 1.0137e6, 2.0213e6, 2.4991e6, -2.4987e6])
    stop_offsets = np.array([7.5031e6, 7.5683e6, 8.9713e6, -7.5129e6])
    pass_gains = np.array([tone_gain_db(coefficients, offset) for offset in pass_offsets])
    stop_gains = np.array([tone_gain_db(coefficients, offset) for offset in stop_offsets])
    require(pass_gains.max() - pass_gains.min() <= ripple_db,
            f"decimated pass band gains {np.round(pass_gains, 4)} dB")
    deviation = np.abs(stop_gains - response_db(coefficients, np.abs(stop_offsets)))
    require(deviation.max() <= 1.0, f"decimated stop band gains {np.round(stop_gains, 1)} dB")
    return (f"ripple {ripple:.4f} dB, attenuation {attenuation:.2f} dB, "
            f"decimated tones within {deviation.max():.2f} dB of the response")


# Case files

def check_cases(length, corrupt=None):
    folder = gen_cases.case_folder(length)
    sizes = (folder / "sizes.vh").read_text()
    sweeps = int(sizes.split("SWEEPS = ")[1].split(";")[0])
    files, _ = gen_cases.build_cases(sweeps, length)
    if corrupt:
        files[corrupt] = files[corrupt].replace("0", "1", 1)
    for name, text in files.items():
        path = folder / name
        require(path.exists(), f"{name} is missing")
        require(path.read_text() == text, f"{name} differs from the generator")
    return f"{len(files)} files match, {sweeps} sweeps"


# Runner

WRONG_TAPS = model.HALF_BAND.copy()
WRONG_TAPS[[10, 12]] = 10000
WRONG_TAPS[11] = 16770

CHECKS = [("half-band response", check_half_band)]
EXPECTED_FAILURES = [("half band with wrong center taps", lambda: check_half_band(WRONG_TAPS))]

for _length in model.LENGTHS:
    _lags = ", ".join(str(lag) for lag in edge_lags(_length))
    CHECKS += [
        (f"{_length}: R2 correlation at lags {_lags}", functools.partial(check_correlation, _length)),
        (f"{_length}: R-256-2 full-scale echo against a full-scale reference",
         functools.partial(check_full_scale_echo, _length)),
        (f"{_length}: R1 band B targets through the history",
         functools.partial(check_band_b_bins, _length)),
        (f"{_length}: transform against numpy.fft", functools.partial(check_transform, _length)),
        (f"{_length}: reference pass", functools.partial(check_reference_pass, _length)),
        (f"{_length}: clutter recursion", functools.partial(check_clutter, _length)),
        (f"{_length}: case files match the generator", functools.partial(check_cases, _length)),
    ]
    _last = edge_lags(_length)[-1]
    _shift = model.SIZES[_length].product_shift
    EXPECTED_FAILURES += [
        (f"{_length}: R2 against a convolution",
         functools.partial(check_correlation, _length, convolution=True, trials=1)),
        (f"{_length}: R2 with lag {_last} expected at {_last - 1}",
         functools.partial(check_correlation, _length,
                           expected_lags=edge_lags(_length)[:2] + (_last - 1,), trials=1)),
        (f"{_length}: R1 with bins one late", functools.partial(check_band_b_bins, _length, shift=1)),
        (f"{_length}: R-256-2 with products rounded by 2^{_shift - 1} instead of 2^{_shift}",
         functools.partial(check_full_scale_echo, _length, shift=_shift - 1)),
        (f"{_length}: transform read in output order",
         functools.partial(check_transform, _length, order=np.arange(_length), trials=4)),
        (f"{_length}: reference pass against the unconjugated spectrum",
         functools.partial(check_reference_pass, _length, conjugate=False)),
        (f"{_length}: clutter recursion with the weight one too large",
         functools.partial(check_clutter, _length, weight_error=1)),
        (f"{_length}: case files against a changed expect_from0.hex",
         functools.partial(check_cases, _length, "expect_from0.hex")),
    ]


def main():
    failures = 0
    for name, check in CHECKS:
        try:
            detail = check()
            print(f"PASS  {name}: {detail}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=2)

    for name, check in EXPECTED_FAILURES:
        try:
            check()
            failures += 1
            print(f"FAIL  {name}: passed, but must fail")
        except CheckFailed as failure:
            print(f"PASS  {name} fails as expected: {failure}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}: error instead of a check failure")
            traceback.print_exc(limit=2)

    print(f"{failures} failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
