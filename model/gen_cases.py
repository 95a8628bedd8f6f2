#!/usr/bin/env python3
# TEABERRY-ORX testbench cases

import argparse
import cmath
import math
import os
import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

# Pin numerical libraries to one thread so that runs repeat exactly
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")

import numpy as np

import orx_model as model

FULL_SCALE = 32767
LEVEL_DBFS = -12.0
MARGIN = 1100
AFTER_CAPTURE = 26000 + 3000
CASE_LIMIT_BYTES = int(1.5 * 1024 * 1024)
CTRL = model.CTRL_AUTO_UPDATE | model.CTRL_AUTO_SWAP


# Receivers

@dataclass
class Receiver:
    direct: dict
    conjugate: dict = field(default_factory=dict)

    def apply(self, signal, delay):
        output = np.zeros_like(signal)
        for taps, source in ((self.direct, signal), (self.conjugate, np.conj(signal))):
            for offset, coefficient in taps.items():
                output += coefficient * np.roll(source, delay + offset)
        return output

    def response(self, frequencies, delay):
        def sum_of(taps):
            total = np.zeros(len(frequencies), dtype=complex)
            for offset, coefficient in taps.items():
                total += coefficient * np.exp(-2j * np.pi * frequencies * (delay + offset))
            return total

        return sum_of(self.direct), sum_of(self.conjugate)


def imbalanced_receiver(gain, response, amplitude_db, phase_degrees):
    amplitude = 10 ** (amplitude_db / 20)
    phase = math.radians(phase_degrees)
    direct_factor = (1 + amplitude * cmath.exp(-1j * phase)) / 2
    image_factor = (1 - amplitude * cmath.exp(1j * phase)) / 2
    direct = {offset: gain * direct_factor * value for offset, value in response.items()}
    conjugate = {offset: gain * image_factor * value.conjugate() for offset, value in response.items()}
    return Receiver(direct, conjugate)


KNOWN_RECEIVER = imbalanced_receiver(0.8, {-1: 0.04 + 0.03j, 0: 1.0, 1: -0.06 + 0.02j}, 0.5, 3.0)
PERFECT_RECEIVER = Receiver({0: 1.0})
FLAT_RECEIVER = imbalanced_receiver(0.8, {0: 1.0}, 0.5, 3.0)

# Put the real part of the reference on both I and Q, rotated by 135 degrees, so that the summed system is singular
REAL_RECEIVER = Receiver({0: cmath.exp(0.75j * math.pi) / 2}, {0: cmath.exp(0.75j * math.pi) / 2})


# Stimuli

def scale_to_level(signal):
    rms = np.sqrt(np.mean(np.abs(signal) ** 2))
    return signal * (FULL_SCALE * 10 ** (LEVEL_DBFS / 20) / rms)


def band_traffic(rng, length, low, high):
    noise = rng.normal(size=length) + 1j * rng.normal(size=length)
    spectrum = np.fft.fft(noise)
    frequencies = np.fft.fftfreq(length)
    spectrum[(frequencies < low) | (frequencies > high)] = 0
    return scale_to_level(np.fft.ifft(spectrum))


def periodic_traffic(rng, length, low, high):
    frequencies = np.fft.fftfreq(model.FFT_SIZE)
    spectrum = rng.normal(size=model.FFT_SIZE) + 1j * rng.normal(size=model.FFT_SIZE)
    spectrum[(frequencies < low) | (frequencies > high)] = 0
    period = np.fft.ifft(spectrum)
    return scale_to_level(np.resize(period, length))


def framed_traffic(rng, length, low_bin, high_bin, alignment):
    # Fill each 256-sample block from the given bins, with blocks aligned to the capture's frames
    blocks = (length + alignment) // model.FFT_SIZE + 2
    spectrum = np.zeros((blocks, model.FFT_SIZE), dtype=complex)
    count = high_bin - low_bin + 1
    spectrum[:, low_bin:high_bin + 1] = rng.normal(size=(blocks, count)) + 1j * rng.normal(size=(blocks, count))
    signal = np.fft.ifft(spectrum, axis=1).reshape(-1)
    start = (-alignment) % model.FFT_SIZE
    return scale_to_level(signal[start:start + length])


def quantize(signal, even=False):
    step = 2 if even else 1
    limit = FULL_SCALE - step + 1
    real = np.clip(np.floor(signal.real / step + 0.5) * step, -limit, limit)
    imag = np.clip(np.floor(signal.imag / step + 0.5) * step, -limit, limit)
    return real + 1j * imag


# Cases

@dataclass
class CaseSpec:
    name: str
    purpose: str
    seed: int
    stimulus: str
    band: tuple
    receiver: Receiver
    delay: int
    pre_ref: int
    pre_obs: int
    lam: int = model.LAMBDA_DEFAULT
    even: bool = False
    ideal_gain: float = None


WORKLOAD_BAND = (-0.27, 0.33)
FULL_BAND = (-0.5, 0.5)
CASES = [
    CaseSpec("workload", "known receiver on band-limited traffic", 11, "band", WORKLOAD_BAND, KNOWN_RECEIVER,
             5, 1500, 1200),
    CaseSpec("identity", "perfect receiver on band-limited traffic", 12, "band", (-0.31, 0.29), PERFECT_RECEIVER,
             7, 200, 900, ideal_gain=1.0),
    CaseSpec("periodic", "known receiver on traffic periodic in 256 samples", 13, "periodic", WORKLOAD_BAND,
             KNOWN_RECEIVER, 5, 600, 605),
    CaseSpec("onesided", "carrier in bins 1 to 64, y = x + 0.1 conj(x), LAMBDA 1", 14, "framed", (1, 64),
             Receiver({0: 1.0}, {0: 0.1}), 2, 100, 400, lam=1),
    CaseSpec("onesided_l0", "as onesided with LAMBDA 0", 14, "framed", (1, 64), Receiver({0: 1.0}, {0: 0.1}),
             2, 100, 400, lam=0),
    CaseSpec("nodc_l0", "bins 1 to 255 of each frame, flat gain and IQ imbalance, LAMBDA 0", 25, "framed",
             (1, 255), FLAT_RECEIVER, 4, 700, 900, lam=0),
    CaseSpec("zero", "zero capture, default LAMBDA", 15, "zero", None, PERFECT_RECEIVER, 0, 50, 50,
             ideal_gain=1.0),
    CaseSpec("zero_l0", "zero capture, LAMBDA 0", 15, "zero", None, PERFECT_RECEIVER, 0, 50, 50, lam=0),
    CaseSpec("flatgain", "carrier in bins -64 to 64, y = x / 2", 16, "band", (-0.25, 0.25),
             Receiver({0: 0.5}), 3, 1000, 20, even=True, ideal_gain=2.0),
    CaseSpec("flatneg", "carrier in bins -64 to 64, y = -x", 17, "band", (-0.25, 0.25), Receiver({0: -1.0}),
             -4, 333, 777, ideal_gain=-1.0),
    CaseSpec("weakgain", "full band, y = x / 5, weights and taps saturate high", 23, "band",
             FULL_BAND, Receiver({0: 0.2}), 2, 500, 300),
    CaseSpec("weakneg", "full band, y = -x / 5 one sample early, taps saturate low",
             24, "band", FULL_BAND, Receiver({-1: -0.2}), -3, 300, 500),
    CaseSpec("singular", "real part of the reference on I and Q at 135 degrees, LAMBDA 0", 22, "band",
             WORKLOAD_BAND, REAL_RECEIVER, 3, 100, 120, lam=0),
    CaseSpec("delay_min", "known receiver at CAPTURE_DELAY -1024", 18, "band", WORKLOAD_BAND, KNOWN_RECEIVER,
             -1024, 2000, 30),
    CaseSpec("delay_max", "known receiver at CAPTURE_DELAY 1023", 19, "band", WORKLOAD_BAND, KNOWN_RECEIVER,
             1023, 40, 1100),
]


def stream_lengths(spec):
    ref_start, obs_start = model.capture_start(spec.pre_ref, spec.pre_obs, spec.delay)
    ref_left = model.stream_index(spec.pre_ref, ref_start) + model.CAPTURE_LENGTH - spec.pre_ref
    obs_left = model.stream_index(spec.pre_obs, obs_start) + model.CAPTURE_LENGTH - spec.pre_obs

    # Size both streams so that they end together when they resume together
    after_start = max(ref_left, obs_left) + AFTER_CAPTURE
    return spec.pre_ref + after_start, spec.pre_obs + after_start, ref_start


def build_streams(spec):
    rng = np.random.default_rng(spec.seed)
    ref_length, obs_length, ref_start = stream_lengths(spec)
    length = max(ref_length, obs_length) + 2 * MARGIN

    # Draw the reference over a margin on both sides of the streams
    if spec.stimulus == "band":
        reference = band_traffic(rng, length, *spec.band)
    elif spec.stimulus == "periodic":
        reference = periodic_traffic(rng, length, *spec.band)
    elif spec.stimulus == "framed":
        reference = framed_traffic(rng, length, *spec.band, ref_start + MARGIN)
    else:
        reference = np.zeros(length, dtype=complex)
    reference = quantize(reference, spec.even)

    # Pass the reference through the receiver at the capture delay
    observation = quantize(spec.receiver.apply(reference, spec.delay))
    ref = reference[MARGIN:MARGIN + ref_length]
    obs = observation[MARGIN:MARGIN + obs_length]
    return (ref.real.astype(np.int64), ref.imag.astype(np.int64), obs.real.astype(np.int64),
            obs.imag.astype(np.int64))


# Figures of merit

def evaluation_band(spec):
    if spec.band is None:
        return None
    if spec.stimulus == "framed":
        return np.linspace(spec.band[0], spec.band[1], 257) / model.FFT_SIZE
    return np.linspace(spec.band[0], spec.band[1], 513)


def tap_response(values_re, values_im, frequencies):
    taps = (np.array(values_re) + 1j * np.array(values_im)) / model.TAP_ONE
    delays = np.arange(len(taps))
    return np.exp(-2j * np.pi * np.outer(frequencies, delays)) @ taps


def correction_figures(spec, taps, tap_center):
    frequencies = evaluation_band(spec)
    if frequencies is None:
        return None
    direct, _ = spec.receiver.response(frequencies, spec.delay)
    _, image_mirror = spec.receiver.response(-frequencies, spec.delay)
    h1 = tap_response(taps.h1_re, taps.h1_im, frequencies)
    h2 = tap_response(taps.h2_re, taps.h2_im, frequencies)
    h1_mirror = tap_response(taps.h1_re, taps.h1_im, -frequencies)
    h2_mirror = tap_response(taps.h2_re, taps.h2_im, -frequencies)

    # Combine the receiver and the FIR into direct and image gains
    wanted = h1 * direct + h2 * np.conj(image_mirror)
    unwanted_mirror = h1_mirror * image_mirror + h2_mirror * np.conj(direct)
    ideal = np.exp(-2j * np.pi * frequencies * (spec.delay + tap_center))

    error = np.abs(wanted / ideal - 1)
    return {
        "error_db": 20 * np.log10(max(error.max(), 1e-12)),
        "gain_db": 20 * np.log10(np.abs(wanted)),
        "image_db": 20 * np.log10(np.abs(wanted) / np.maximum(np.abs(unwanted_mirror), 1e-12)).min(),
    }


def residual_db(spec, ref, cor, tap_pairs, tap_center):
    shift = spec.delay + tap_center
    indices = np.arange(tap_pairs, len(cor[0]))
    indices = indices[(indices - shift >= 0) & (indices - shift < len(ref[0]))]
    wanted = ref[0][indices - shift] + 1j * ref[1][indices - shift]
    got = cor[0][indices] + 1j * cor[1][indices]
    power = np.sum(np.abs(wanted) ** 2)
    if power == 0:
        return None
    return 10 * np.log10(max(np.sum(np.abs(got - wanted) ** 2), 1e-12) / power)


def tap_parts(taps):
    return taps.h1_re + taps.h1_im + taps.h2_re + taps.h2_im


def format_db(value, unit=" dB"):
    if value is None:
        return "n/a"
    if abs(value) > 200:
        return "none" if value < 0 else "no image"
    return f"{round(value, 1) + 0.0:.1f}{unit}"


# Writing

def write_case(spec, directory, tap_pairs):
    print(f"case {spec.name}: {spec.purpose}")
    ref_i, ref_q, obs_i, obs_q = build_streams(spec)
    case = model.Case(tap_pairs, tap_pairs // 2, spec.lam, spec.delay, spec.pre_ref, spec.pre_obs, CTRL,
                      ref_i, ref_q, obs_i, obs_q)
    result, old, new = model.run_case(case)
    files = model.expected_files(case, result, old, new)

    # Write the streams and the expected results
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    model.write_hex(directory / "ref.hex", model.stream_words(ref_i, ref_q))
    model.write_hex(directory / "obs.hex", model.stream_words(obs_i, obs_q))
    for name, words in files.items():
        model.write_hex(directory / name, words)
    size = sum(path.stat().st_size for path in directory.iterdir())

    # Report the outcome
    solution = result.solution
    taps = result.taps
    stream, index = model.last_stored(spec.pre_ref, spec.pre_obs, spec.delay)
    print(f"  Rs {result.ref_start}, Os {result.obs_start}, last stored {('ref', 'obs')[stream - 1]} sample "
          f"{index}, streams {len(ref_i)} and {len(obs_i)} samples")
    print(f"  singular bins {solution.singular_count}, target {'singular' if solution.target.singular else 'regular'}"
          f", SINGULAR_BINS 0x{solution.singular_register:x}")
    print(f"  W1t {complex(*solution.target.w1) / model.WEIGHT_ONE:.4f}, "
          f"W2t {complex(*solution.target.w2) / model.WEIGHT_ONE:.4f}")
    for m in range(taps.pairs):
        h1 = complex(taps.h1_re[m], taps.h1_im[m]) / model.TAP_ONE
        h2 = complex(taps.h2_re[m], taps.h2_im[m]) / model.TAP_ONE
        print(f"  tap {m}: h1 {h1.real:+.5f}{h1.imag:+.5f}j  h2 {h2.real:+.5f}{h2.imag:+.5f}j")
    identity = model.identity_taps(tap_pairs, tap_pairs // 2)
    distance = None
    if spec.ideal_gain is not None:
        ideal = [round(spec.ideal_gain * part) for part in tap_parts(identity)]
        distance = max(abs(a - b) for a, b in zip(tap_parts(taps), ideal))
        print(f"  largest tap distance from {spec.ideal_gain:g} times the identity {distance} LSB")

    before = correction_figures(spec, identity, tap_pairs // 2)
    after = correction_figures(spec, taps, tap_pairs // 2)
    summary = {"spec": spec, "result": result, "size": size, "distance": distance, "saturated": new[2],
               "before": before, "after": after,
               "residual_before": residual_db(spec, (ref_i, ref_q), old, tap_pairs, tap_pairs // 2),
               "residual_after": residual_db(spec, (ref_i, ref_q), new, tap_pairs, tap_pairs // 2)}
    if after is not None:
        print(f"  direct gain over the band {before['gain_db'].min():+.2f} to {before['gain_db'].max():+.2f} dB "
              f"before, {after['gain_db'].min():+.2f} to {after['gain_db'].max():+.2f} dB after")
        print(f"  largest error against the ideal correction {format_db(before['error_db'])} before, "
              f"{format_db(after['error_db'])} after")
        print(f"  smallest image rejection {format_db(before['image_db'])} before, {format_db(after['image_db'])} "
              "after")
    print(f"  residual error of the corrected stream {format_db(summary['residual_before'])} before, "
          f"{format_db(summary['residual_after'])} after, {new[2]} saturated samples on the new taps")
    print(f"  wrote {directory}, {size / 1e6:.2f} MB")
    return summary


def rst_table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def band_text(spec):
    if spec.band is None:
        return "none"
    if spec.stimulus == "framed":
        return f"bins {spec.band[0]} to {spec.band[1]}"
    return f"{spec.band[0]:g} to {spec.band[1]:g}"


def before_after(before, after, unit=""):
    return f"{format_db(before, unit)} / {format_db(after, unit)}"


def write_readme(path, summaries, tap_pairs):
    # Tabulate the stimuli
    stimuli = []
    for summary in summaries:
        spec = summary["spec"]
        result = summary["result"]
        stimuli.append((f"``{spec.name}``", spec.purpose, band_text(spec), str(spec.delay), str(spec.lam),
                        str(spec.pre_ref), str(spec.pre_obs), str(result.ref_start), str(result.obs_start)))
    stimulus_table = rst_table(("Case", "Stimulus", "Band", "D", "LAMBDA", "pre_ref", "pre_obs", "Rs", "Os"),
                               stimuli)

    # Tabulate the outcomes
    outcomes = []
    for summary in summaries:
        solution = summary["result"].solution
        branches = [item.branch for item in solution.bins]
        before = summary["before"] or {}
        after = summary["after"] or {}
        outcomes.append((f"``{summary['spec'].name}``", f"0x{solution.singular_register:x}",
                         f"{branches.count('direct')} / {branches.count('conjugate')}",
                         "singular" if solution.target.singular else "regular",
                         "n/a" if summary["distance"] is None else str(summary["distance"]),
                         before_after(before.get("error_db"), after.get("error_db")),
                         before_after(before.get("image_db"), after.get("image_db")),
                         before_after(summary["residual_before"], summary["residual_after"])))
    outcome_table = rst_table(("Case", "SINGULAR_BINS", "Direct / conjugate", "Target", "Tap distance",
                               "Error (dB)", "Image rejection (dB)", "Residual (dB)"), outcomes)

    text = f"""\
.. generated by model/gen_cases.py; do not edit

Testbench cases
===============

Each folder holds the vectors of one testbench case, written by ``python3 model/gen_cases.py --tap-pairs
{tap_pairs}`` from the reference model. Every file is ``$readmemh`` text, one 32-bit hex word a line after a
first comment line. ``python3 model/orx_model.py check tests/cases/NAME`` recomputes a case from its streams
and parameters and compares every expected file.

Files
-----

================  ===================================================================================
File              Contents
================  ===================================================================================
``params.hex``    16 words: TAP_PAIRS, TAP_CENTER, LAMBDA, CAPTURE_DELAY (sign-extended), pre_ref,
                  pre_obs, Rs, Os, expected SINGULAR_BINS, n_ref, n_obs, the CTRL value of the case,
                  the last stored sample of the stream that finishes last (stream in [31:30], 1 for
                  the reference and 2 for the observation, sample index in [29:0]), then three zeros
``ref.hex``       n_ref reference samples ``{{Q[15:0], I[15:0]}}``, sample 0 first after the core reset
``obs.hex``       n_obs observation samples in the same format
``taps.hex``      h1[0] to h1[TAP_PAIRS - 1], then h2, each word as the tap window reads it
``cor_old.hex``   the corrected sample for each observation sample on the identity taps
``cor_new.hex``   the corrected sample for each observation sample on the new taps
``weights.hex``   W1 for bins 0 to 255 as ``{{im, re}}``, for debugging
``weights2.hex``  W2 in the same format
================  ===================================================================================

The vectors assume that the testbench sends pre_ref reference and pre_obs observation samples, holds both
valids low, writes ``CMD.start_capture``, waits for ``STATUS.phase`` 1 and then resumes both streams. So the
capture starts at nr = pre_ref and no = pre_obs. Both streams are sized to end together when they resume in
the same cycles, {AFTER_CAPTURE:,} samples after the later of the two last stored samples, which leaves room for
the update and about 3,000 samples on the new taps. The stream that finishes last is the one with more
samples left to its last stored sample, and the observation on a tie. Each corrected stream starts from a
delay line of zeros at sample 0 with ``CTRL.bypass`` clear, and its sample n is the output whose newest input
is observation sample n. TAP_CENTER is TAP_PAIRS / 2, its reset value, in every case.

Stimuli
-------

The reference is complex Gaussian traffic at {LEVEL_DBFS:g} dBFS, limited to the band that the stimulus
names (as a fraction of the sample rate for band traffic, in bins for a carrier made frame by frame), and
rounded to 16 bits. The observation is the receiver's response to the rounded reference at the capture
delay D, rounded again. The known receiver has a gain of 0.8, a three-tap response of 1, 0.04 + 0.03j and
-0.06 + 0.02j, and an IQ imbalance of 0.5 dB and 3 degrees.

{stimulus_table}

Outcomes
--------

SINGULAR_BINS is the expected register value, and the next columns split its count into the bins that kept
W2 at its target (direct) and those that kept W1 (conjugate). The tap distance is the largest difference of
any tap part from the ideal taps, in LSB, where the receiver has a short exact inverse. The error is the
largest distance over the band of the direct gain of receiver and FIR from a unit gain at the capture delay
plus TAP_CENTER, and the image rejection is the smallest ratio over the band of each frequency's direct gain
to the image that it leaves at the mirror frequency, both before and after the update. The residual is the
power of the corrected stream less the delayed reference, relative to the reference, before and after.
An error or residual that is exactly zero reads "none", and "no image" marks a receiver without one.

{outcome_table}
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases from the reference model")
    parser.add_argument("--tap-pairs", type=int, default=3, help="FIR tap pairs, 2 to 5")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"),
                        help="cases directory")
    options = parser.parse_args()
    if not 2 <= options.tap_pairs <= 5:
        parser.error("--tap-pairs must be 2 to 5")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    summaries = [write_case(spec, out / spec.name, options.tap_pairs) for spec in CASES]
    write_readme(out / "README.rst", summaries, options.tap_pairs)

    # Recompute every case from its files and check its size
    failures = 0
    for summary in summaries:
        passed = model.check(out / summary["spec"].name)
        if summary["size"] > CASE_LIMIT_BYTES:
            print(f"case {summary['spec'].name}: FAIL, {summary['size']} bytes is over {CASE_LIMIT_BYTES}")
            passed = False
        failures += 0 if passed else 1
    known = {spec.name for spec in CASES}
    for directory in sorted(path for path in out.iterdir() if path.is_dir() and path.name not in known):
        print(f"gen_cases: note, {directory} is no case of this generator")
    print(f"gen_cases: {len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
