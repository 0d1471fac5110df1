"""Write the testbench case files in tests/cases from the model."""

import argparse
import pathlib
import sys

import numpy as np

import atsugi_pc as model

INPUT_RATE = 20e6
BAND_RATE = 10e6
CARRIER = {"a": 1j, "b": -1j}

PREROLL = 600
SEED = 4093

CONFIG = model.Config(gain_a=1000, gain_b=800, delay_b=5, clutter_weight=2)

REFERENCE_AMPLITUDE = 24000
CHIRP_A = dict(bandwidth=4.0e6, rising=True)
CHIRP_B = dict(bandwidth=3.0e6, rising=False)

NOISE_RMS = 16.0
CLUTTER_RMS = 20.0
CLUTTER_RANGE = 200.0
CLUTTER_DRIFT = 1
CLUTTER_CORRELATION = 0.9

# Second configuration
# The fixed echo drives the combiner sum past 2^26, where bit 26 alone selects the limit.
# Its phases give the largest sum at its bin.
CONFIG2 = model.Config(gain_a=1023, gain_b=1019, delay_b=21, clutter_weight=1)
SWEEPS2 = 2
SEED2 = 4099
REFERENCE2_OVERDRIVE = 4.0
FIXED_ECHO = dict(position=1300, amplitude=8000.0, phase_a=7 * np.pi / 8, phase_b=9 * np.pi / 8)
LIMIT_SUM = 1 << 26


# Waveforms

def chirp(time, bandwidth, rising, duration, edge_fraction=0.1):
    """Linear chirp centered on 0 Hz with raised-cosine edges, zero outside its duration."""
    time = np.asarray(time, dtype=float)
    inside = (time >= 0) & (time < duration)
    rate = bandwidth / duration if rising else -bandwidth / duration
    phase = np.pi * rate * (time - duration / 2) ** 2

    taper = np.ones_like(time)
    if edge_fraction > 0:
        edge = edge_fraction * duration
        rise = time < edge
        fall = time > duration - edge
        taper[rise] = 0.5 - 0.5 * np.cos(np.pi * time[rise] / edge)
        taper[fall] = 0.5 - 0.5 * np.cos(np.pi * (duration - time[fall]) / edge)
    return np.where(inside, taper * np.exp(1j * phase), 0)


def chirp_duration(length):
    return model.SIZES[length].reference_length / BAND_RATE


def reference(shape, length, amplitude=REFERENCE_AMPLITUDE):
    samples = amplitude * chirp(np.arange(model.SIZES[length].reference_length) / BAND_RATE,
                                **shape, duration=chirp_duration(length))
    return np.round(samples.real).astype(np.int64), np.round(samples.imag).astype(np.int64)


def echoes(reflectivity, shape, band, sweep_start, length):
    """Input-rate echoes of one band from reflectivity at input sample positions."""
    samples = len(reflectivity)
    pulse = chirp(np.arange(2 * model.SIZES[length].reference_length) / INPUT_RATE, **shape,
                  duration=chirp_duration(length))
    signal = np.convolve(reflectivity, pulse)[:samples]
    carrier = CARRIER[band] ** ((np.arange(samples) - sweep_start) % 4)
    return signal * carrier


def band_noise(rng, length, rms, cutoff=8e6):
    noise = rng.normal(size=length) + 1j * rng.normal(size=length)
    spectrum = np.fft.fft(noise)
    spectrum[np.abs(np.fft.fftfreq(length, 1 / INPUT_RATE)) > cutoff] = 0
    noise = np.fft.ifft(spectrum)
    return noise * rms / np.sqrt(np.mean(np.abs(noise) ** 2) / 2)


def quantize(signal):
    i = np.round(signal.real).astype(np.int64)
    q = np.round(signal.imag).astype(np.int64)
    clipped = (i < -2048) | (i > 2047) | (q < -2048) | (q > 2047)
    return np.clip(i, -2048, 2047), np.clip(q, -2048, 2047), clipped


def strong_echo_span(samples, sweep_start, length):
    """Input samples covered by the strong ship's echoes in either band."""
    position, speed, _ = STRONG_SHIP
    span = np.zeros(samples, dtype=bool)
    for sweep in range(samples // model.SWEEP_SAMPLES + 1):
        first = sweep_start + model.SWEEP_SAMPLES * sweep + 2 * (position + speed * sweep)
        last = first + 2 * (CONFIG.delay_b + model.SIZES[length].reference_length)
        span[max(first, 0):max(last, 0)] = True
    return span


def place(reflectivity, sweep_start, sweep, position, amplitude):
    """Point reflector at band sample position of a sweep."""
    index = sweep_start + model.SWEEP_SAMPLES * sweep + 2 * position
    if 0 <= index < len(reflectivity):
        reflectivity[index] += amplitude


# Scene

def band_b_position(window, lag, length):
    sizes = model.SIZES[length]
    return sizes.stride * window + sizes.band_b_offset + lag


def band_a_position(window, lag, length):
    return model.SIZES[length].stride * window + lag


# Targets of one band as (window, lag). The band B lags near the end of a window pass
# through the combiner's band B history, and the band A lags are the first, middle and
# last kept lags.
TARGETS_B_ONLY = {
    512: [(0, 0), (1, 20), (2, 40), (3, 60), (4, 80), (1, 350), (3, 330)],
    256: [(0, 0), (2, 10), (4, 20), (6, 30), (8, 40), (2, 175), (6, 165)],
}
TARGETS_A_ONLY = {
    512: [(0, 0), (2, 0), (3, 255), (4, 383)],
    256: [(0, 0), (4, 0), (6, 127), (8, 191)],
}

# Input samples after the last sweep. The tail must close band B's last window of the
# sweep and stop before band A window 0 of the next sweep closes.
TAIL = {512: 600, 256: 300}
SHIPS = [(500, 2, 400.0), (1000, -1, 60.0), (1600, 1, 25.0)]
STRONG_SHIP = (1240, 3, 1700.0)
LAND = [(1700, 300.0), (1760, 150.0)]
INTERFERENCE = dict(sweep=1, start=1560, length=400, offset=0.4e6, amplitude=700.0)


def scene(sweeps, rng, length):
    """Input stream: preroll, sweeps, and a tail that closes the last band B window."""
    samples = PREROLL + sweeps * model.SWEEP_SAMPLES + TAIL[length]
    sweep_start = PREROLL
    reflectivity = {"a": np.zeros(samples, complex), "b": np.zeros(samples, complex)}

    # targets of one band at fixed window lags
    for sweep in range(sweeps):
        phase = np.exp(2j * np.pi * rng.random_sample())
        for window, lag in TARGETS_B_ONLY[length]:
            place(reflectivity["b"], sweep_start, sweep, band_b_position(window, lag, length),
                  80 * phase)
        for window, lag in TARGETS_A_ONLY[length]:
            place(reflectivity["a"], sweep_start, sweep, band_a_position(window, lag, length),
                  100 * phase)

    # moving ships in both bands, band B echo delay_b bins later
    for sweep in range(sweeps + 1):
        for position, speed, amplitude in SHIPS + [STRONG_SHIP]:
            range_bin = position + speed * sweep
            for band, offset in (("a", 0), ("b", CONFIG.delay_b)):
                echo = amplitude * np.exp(2j * np.pi * rng.random_sample())
                place(reflectivity[band], sweep_start, sweep, range_bin + offset, echo)
        for position, amplitude in LAND:
            place(reflectivity["a"], sweep_start, sweep, position, amplitude)
            place(reflectivity["b"], sweep_start, sweep, position + CONFIG.delay_b, amplitude)

    # drifting sea clutter, decorrelating slowly from sweep to sweep
    span = model.SWEEP_BINS + (sweeps + 1) * CLUTTER_DRIFT
    envelope = CLUTTER_RMS * np.exp(-np.arange(span) / CLUTTER_RANGE)
    for band in ("a", "b"):
        pattern = rng.normal(size=span) + 1j * rng.normal(size=span)
        for sweep in range(sweeps + 1):
            shifted = np.roll(pattern, sweep * CLUTTER_DRIFT)[:model.SWEEP_BINS]
            for position in range(10, 900):
                amplitude = envelope[position] * shifted[position]
                place(reflectivity[band], sweep_start, sweep, position, amplitude)
            fresh = rng.normal(size=span) + 1j * rng.normal(size=span)
            pattern = (CLUTTER_CORRELATION * pattern
                       + np.sqrt(1 - CLUTTER_CORRELATION ** 2) * fresh)

    signal = echoes(reflectivity["a"], CHIRP_A, "a", sweep_start, length)
    signal += echoes(reflectivity["b"], CHIRP_B, "b", sweep_start, length)
    signal += band_noise(rng, samples, NOISE_RMS)

    # narrowband interference in band A, strong enough to saturate the forward pass
    burst = INTERFERENCE
    first = sweep_start + burst["sweep"] * model.SWEEP_SAMPLES + 2 * burst["start"]
    n = np.arange(first, first + 2 * burst["length"])
    frequency = 5e6 + burst["offset"]
    signal[n] += burst["amplitude"] * np.exp(2j * np.pi * frequency * n / INPUT_RATE)

    i, q, clipped = quantize(signal)
    sweep_flag = np.zeros(samples, dtype=np.int64)
    sweep_flag[sweep_start::model.SWEEP_SAMPLES] = 1
    return i, q, sweep_flag, clipped


def clipped_reference(shape, length, overdrive=REFERENCE2_OVERDRIVE):
    """Untapered reference driven past full scale and clipped to 16 bits per component."""
    time = np.arange(model.SIZES[length].reference_length) / BAND_RATE
    samples = overdrive * 32767 * chirp(time, **shape, duration=chirp_duration(length),
                                        edge_fraction=0)
    re = np.clip(np.round(samples.real), -32767, 32767).astype(np.int64)
    im = np.clip(np.round(samples.imag), -32767, 32767).astype(np.int64)
    return re, im


def fixed_echo_scene(sweeps, rng, length):
    """Second stream: noise, the moving ships and one fixed echo far past the input range."""
    samples = PREROLL + sweeps * model.SWEEP_SAMPLES + TAIL[length]
    sweep_start = PREROLL
    reflectivity = {"a": np.zeros(samples, complex), "b": np.zeros(samples, complex)}
    echo = FIXED_ECHO

    for sweep in range(sweeps + 1):
        for position, speed, amplitude in SHIPS:
            range_bin = position + speed * sweep
            for band, offset in (("a", 0), ("b", CONFIG2.delay_b)):
                phase = np.exp(2j * np.pi * rng.random_sample())
                place(reflectivity[band], sweep_start, sweep, range_bin + offset, amplitude * phase)
        place(reflectivity["a"], sweep_start, sweep, echo["position"],
              echo["amplitude"] * np.exp(1j * echo["phase_a"]))
        place(reflectivity["b"], sweep_start, sweep, echo["position"] + CONFIG2.delay_b,
              echo["amplitude"] * np.exp(1j * echo["phase_b"]))

    signal = echoes(reflectivity["a"], CHIRP_A, "a", sweep_start, length)
    signal += echoes(reflectivity["b"], CHIRP_B, "b", sweep_start, length)
    signal += band_noise(rng, samples, NOISE_RMS)

    i, q, clipped = quantize(signal)
    sweep_flag = np.zeros(samples, dtype=np.int64)
    sweep_flag[sweep_start::model.SWEEP_SAMPLES] = 1
    return i, q, sweep_flag, clipped


def fixed_echo_span(samples, sweep_start, length):
    """Input samples covered by the fixed echo in either band."""
    span = np.zeros(samples, dtype=bool)
    for sweep in range(samples // model.SWEEP_SAMPLES + 1):
        first = sweep_start + model.SWEEP_SAMPLES * sweep + 2 * FIXED_ECHO["position"]
        last = first + 2 * (CONFIG2.delay_b + model.SIZES[length].reference_length)
        span[min(first, samples):min(last, samples)] = True
    return span


def combiner_sums(result, spectra, config):
    """Sums gain_a magA + gain_b magB + 256 of the first sweep, before the limit."""
    spectrum_a, spectrum_b = spectra
    sizes = model.SIZES[len(spectrum_a[0])]
    history = model.window_magnitudes(result.band_b, -1, "b", spectrum_b)[sizes.lags - sizes.history:]
    sums = []
    for window in range(sizes.windows_per_sweep):
        mag_a = model.window_magnitudes(result.band_a, window, "a", spectrum_a)
        mag_b = model.window_magnitudes(result.band_b, window, "b", spectrum_b)

        # Band B alone at a gain of 512 gives its aligned magnitudes unchanged
        aligned_b, history = model.combine(np.zeros_like(mag_a), mag_b, history, 0, 512,
                                           config.delay_b)
        sums.append(config.gain_a * mag_a + config.gain_b * aligned_b + 256)
    return np.concatenate(sums)[:model.KEPT_BINS]


# Files

HEADER = "// Generated by model/gen_cases.py, do not edit\n"
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FOLDERS = {model.DEFAULT_LENGTH: ".", 512: "len512"}


def case_folder(length, root=CASES):
    return root / FOLDERS[length]


class CaseError(Exception):
    pass


def hex_text(values, digits):
    values = np.asarray(values, dtype=np.int64) & ((1 << (4 * digits)) - 1)
    return HEADER + "".join(f"{int(v):0{digits}x}\n" for v in values)


def sizes_text(sizes):
    return HEADER + "".join(f"localparam int {name} = {value};\n" for name, value in sizes.items())


def summary(label, result):
    words = np.concatenate(result.sweeps)
    values = np.concatenate([words & 0xFFFF, words >> 16])
    combined = np.concatenate(result.combined)
    return [f"{label}: {len(result.sweeps)} sweeps, output peak {values.max()}, "
            f"median {int(np.median(values))}, 99th percentile {int(np.percentile(values, 99))}, "
            f"zero {np.mean(values == 0):.0%}",
            f"{label}: combined peak {combined.max()}, median {int(np.median(combined))}, "
            f"at 65535 {int(np.count_nonzero(combined == 65535))}"]


def tail_limits(length):
    """Fewest and most tail samples: the last band B window closes, band A window 0 does not."""
    sizes = model.SIZES[length]
    last_b = sizes.stride * (sizes.windows_per_sweep - 1) + sizes.band_b_offset + length - 1
    first_a = model.SWEEP_BINS + length - 1
    newest = lambda t: 2 * t + model.FILTER_CENTER - model.SWEEP_SAMPLES
    return newest(last_b) + 1, newest(first_a)


def geometry_sizes(length):
    """Sizes that follow from the transform length, for the testbench."""
    sizes = model.SIZES[length]
    close = lambda t: 2 * t + model.FILTER_CENTER
    return dict(TRANSFORM_LENGTH=length, NEW_SAMPLES=sizes.stride,
                BAND_B_OFFSET=sizes.band_b_offset, STRIDES_PER_SWEEP=sizes.windows_per_sweep,
                OUTPUT_WINDOWS=sizes.output_windows, WINDOW_WORDS=sizes.stride // 2,
                LAST_WINDOW_WORDS=(model.KEPT_BINS - sizes.stride * (sizes.output_windows - 1)) // 2,
                STRIDE_CYCLES=8 * sizes.stride, STRIDE_INPUT_SAMPLES=2 * sizes.stride,
                FIRST_CLOSE_SAMPLE=close(length - 1 - sizes.stride),
                WINDOW0_CLOSE_SAMPLE=close(length - 1))


def build_cases(sweeps, length=model.DEFAULT_LENGTH):
    """Text of every case file by name, and a few lines of figures."""
    sizes_of_length = model.SIZES[length]
    fewest, most = tail_limits(length)
    if not fewest <= TAIL[length] <= most:
        raise CaseError(f"a tail of {TAIL[length]} samples lies outside {fewest} to {most}")

    # The legacy generator's stream is frozen across numpy versions
    rng = np.random.RandomState(SEED)
    ref_a = reference(CHIRP_A, length)
    ref_b = reference(CHIRP_B, length)
    rx_i, rx_q, rx_sweep, clipped = scene(sweeps, rng, length)
    peak = max(np.abs(rx_i).max(), np.abs(rx_q).max())
    report = [f"length {length}",
              f"stream: {len(rx_i)} samples, peak |I|,|Q| {peak}, clipped {np.count_nonzero(clipped)}"]

    settings = CONFIG
    model.events.clear()
    from_first = model.run(rx_i, rx_q, rx_sweep, ref_a, ref_b, settings, start_sweep=0, length=length)
    from_third = model.run(rx_i, rx_q, rx_sweep, ref_a, ref_b, settings, start_sweep=2, length=length)
    report.append(f"saturation events: {dict(model.events)}")
    report += summary("from sweep 0", from_first)
    report += summary("from sweep 2", from_third)

    # RTL and model may differ at a BF I output of +32768, so no case may reach one
    if model.events["bf1_overflow"]:
        raise CaseError("a BF I output reached +32768")
    if np.any(clipped & ~strong_echo_span(len(rx_i), PREROLL, length)):
        raise CaseError("the stream clips outside the strong ship's echoes")
    if len(from_first.sweeps) != sweeps or len(from_third.sweeps) != sweeps - 2:
        raise CaseError("the tail does not close the last sweep")
    if max(combined.max() for combined in from_first.combined) >= 65535:
        raise CaseError("a combined value of the first case reaches the limit of 65,535")

    reference_words = sizes_of_length.reference_length
    config = [settings.gain_a, settings.gain_b, settings.delay_b, settings.clutter_weight]
    stream = (rx_sweep << 24) | ((rx_q & 0xFFF) << 12) | (rx_i & 0xFFF)
    files = {
        "config.hex": hex_text(config, 8),
        "ref_a.hex": hex_text(model.pack_words(*ref_a), 8),
        "ref_b.hex": hex_text(model.pack_words(*ref_b), 8),
        "spectrum_a.hex": hex_text(from_first.reference_a[:reference_words], 8),
        "spectrum_b.hex": hex_text(from_first.reference_b[:reference_words], 8),
        "stream.hex": hex_text(stream, 7),
        "expect_from0.hex": hex_text(np.concatenate(from_first.sweeps), 8),
        "expect_from2.hex": hex_text(np.concatenate(from_third.sweeps), 8),
    }

    sizes = dict(STREAM_SAMPLES=len(rx_i), PREROLL=PREROLL, SWEEPS=sweeps, TAIL=TAIL[length],
                 SWEEP_SAMPLES=model.SWEEP_SAMPLES, WORDS_PER_SWEEP=model.WORDS_PER_SWEEP,
                 REF_WORDS=reference_words, CONFIG_WORDS=len(config))
    sizes.update(geometry_sizes(length))
    for sweep in range(sweeps + 1):
        sizes[f"SWEEP{sweep}_START"] = PREROLL + sweep * model.SWEEP_SAMPLES

    second_files, second_sizes, second_report = build_config2_case(length)
    files.update(second_files)
    sizes.update(second_sizes)
    report += second_report
    files["sizes.vh"] = sizes_text(sizes)
    return files, report


def build_config2_case(length):
    """Files, sizes and figures of the second configuration with its own stream and references."""
    rng = np.random.RandomState(SEED2)
    ref_a = clipped_reference(CHIRP_A, length)
    ref_b = clipped_reference(CHIRP_B, length)
    rx_i, rx_q, rx_sweep, clipped = fixed_echo_scene(SWEEPS2, rng, length)
    report = [f"stream2: {len(rx_i)} samples, clipped {np.count_nonzero(clipped)}"]

    model.events.clear()
    result = model.run(rx_i, rx_q, rx_sweep, ref_a, ref_b, CONFIG2, length=length)
    report.append(f"config2 saturation events: {dict(model.events)}")
    report += summary("config2", result)
    if model.events["bf1_overflow"]:
        raise CaseError("a BF I output of the second case reached +32768")
    if np.any(clipped & ~fixed_echo_span(len(rx_i), PREROLL, length)):
        raise CaseError("the second stream clips outside the fixed echo")
    if len(result.sweeps) != SWEEPS2:
        raise CaseError("the tail does not close the last sweep of the second stream")

    spectra = (model.reference_pass(*ref_a, length), model.reference_pass(*ref_b, length))
    sums = combiner_sums(result, spectra, CONFIG2)
    odd_average = result.combined[0][1::4].max()
    report.append(f"config2: {np.count_nonzero(sums >= LIMIT_SUM)} combiner sums of 2^26 or more, "
                  f"peak {sums.max()}, largest first-sweep value at a bin 4w + 1 {odd_average}")
    if not np.any(sums >= LIMIT_SUM):
        raise CaseError("no combiner sum of the second case reaches 2^26")
    if odd_average < 8192:
        raise CaseError("no average of 8,192 or more is stored at a bin 4w + 1")

    config = [CONFIG2.gain_a, CONFIG2.gain_b, CONFIG2.delay_b, CONFIG2.clutter_weight]
    stream = (rx_sweep << 24) | ((rx_q & 0xFFF) << 12) | (rx_i & 0xFFF)
    files = {
        "config2.hex": hex_text(config, 8),
        "ref2_a.hex": hex_text(model.pack_words(*ref_a), 8),
        "ref2_b.hex": hex_text(model.pack_words(*ref_b), 8),
        "stream2.hex": hex_text(stream, 7),
        "expect_config2.hex": hex_text(np.concatenate(result.sweeps), 8),
    }
    sizes = dict(STREAM2_SAMPLES=len(rx_i), STREAM2_SWEEPS=SWEEPS2)
    return files, sizes, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sweeps", type=int, default=3)
    parser.add_argument("--length", type=int, choices=model.LENGTHS, action="append",
                        help="write only this length's set (default: every length)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES,
                        help="case folder, with the 512 set in its len512/")
    args = parser.parse_args()

    for length in args.length or model.LENGTHS:
        try:
            files, report = build_cases(args.sweeps, length)
        except CaseError as error:
            sys.exit(f"gen_cases: length {length}: {error}")
        print("\n".join(report))

        folder = case_folder(length, args.out)
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (folder / name).write_text(text)
        print(f"wrote {len(files)} files to {folder}")


if __name__ == "__main__":
    main()
