#!/usr/bin/env python3
# ==========================================================================
# study_adaptation.py  Adaptation studies on the tieq reference model
# ==========================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_vectors as vectors
import tieq_model as model

PASS_SPACING = (model.PASS_BLOCKS + 2) * model.BLOCK_SAMPLES

# Tones at irrational fractions of the sample rate (596, 1312, 2227, 3264 MHz),
# because a tone whose frequency is a simple fraction of 250 MHz gives each
# path a short repeating set of phases and a steady bias.
FREE_TONES = [0.0731 + 0.001 * np.sqrt(2), 0.1623 + 0.001 * np.sqrt(3),
              0.2757 + 0.001 * np.sqrt(7), 0.4113 - 0.001 * np.sqrt(11)]
ROUND_TONES = [0.0731, 0.1623, 0.2757, 0.4113]
AMPLITUDES = [140, 110, 90, 60]
PHASES = [0.3, 1.9, 4.0, 5.1]
TEST_LENGTH = 4096
TEST_BIN = 667
TEST_BINS = [153, 667, 1141, 1669]
LOW_TONES = [FREE_TONES[0], FREE_TONES[1]]
LOW_AMPLITUDES = [200, 160]
TEST_AMPLITUDE = 400


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def calibration_source(mismatch, noise=0.5, seed=7, frequencies=FREE_TONES, amplitudes=AMPLITUDES,
                       phases=PHASES):
    """Pass index to x for a free-running input: 256 blocks and one frame each side."""
    signal = vectors.tones(frequencies, amplitudes, phases)
    rng = np.random.default_rng(seed)
    count = model.PASS_BLOCKS * model.BLOCK_SAMPLES + 2 * model.FRAME_SAMPLES

    def source(pass_index):
        start = pass_index * PASS_SPACING
        return vectors.convert(signal, start, count, mismatch, noise, rng)
    return source, False


def periodic_source(mismatch):
    """The block of the ideal and planted cases, repeated."""
    length = model.BLOCK_SAMPLES
    phases = np.random.default_rng(2001).uniform(0, 2 * np.pi, 4)
    signal = vectors.multitone([37, 83, 141, 211], AMPLITUDES, phases, length)
    x = vectors.convert(signal, 0, length, mismatch)
    return (lambda pass_index: x), True


# --------------------------------------------------------------------------
# Measures
# --------------------------------------------------------------------------

def image_level(coefficients, mismatch, test_bin=TEST_BIN):
    """Interleave images of one test tone, in dBc: total and largest."""
    signal = vectors.multitone([test_bin], [TEST_AMPLITUDE], [0.7], TEST_LENGTH)
    x = vectors.convert(signal, 0, TEST_LENGTH, mismatch)
    y = model.equalize(x, coefficients, periodic=True).astype(float)
    power = np.abs(np.fft.rfft(y)) ** 2
    spacing = TEST_LENGTH // model.PATHS

    images = set()
    for m in range(1, model.PATHS):
        for candidate in (test_bin + m * spacing, -test_bin + m * spacing, m * spacing):
            folded = candidate % TEST_LENGTH
            folded = min(folded, TEST_LENGTH - folded)
            if folded != test_bin:
                images.add(folded)
    image_power = power[sorted(images)]
    return (10 * np.log10(image_power.sum() / power[test_bin]),
            10 * np.log10(image_power.max() / power[test_bin]))


def band_images(coefficients, mismatch):
    return [image_level(coefficients, mismatch, test_bin)[0] for test_bin in TEST_BINS]


def band(history, name, reference):
    """Largest distance of any word from its start value over the run."""
    return max(int(np.abs(getattr(words, name) - getattr(reference, name)).max()) for words in history)


# --------------------------------------------------------------------------
# Runner
# --------------------------------------------------------------------------

def run(source, passes, mu_inner=16, mu_fir=16, restore=True, fraction_bits=model.FRACTION_BITS,
        measure=None, checkpoints=()):
    """Adapt for a number of passes: live sets after each pass, measures at checkpoints."""
    produce, periodic = source
    bank = model.ShadowBank.from_set(fraction_bits=fraction_bits)
    history = [model.load(bank)]
    measures = {0: measure(history[0])} if measure else {}
    for index in range(passes):
        bank, _, _ = model.adaptation_pass(bank, index, produce(index), mu_inner, mu_fir,
                                           periodic, restore)
        history.append(model.load(bank))
        if measure and index + 1 in checkpoints:
            measures[index + 1] = measure(history[-1])
    return history, measures


def print_title(text):
    print()
    print(text)
    print("-" * len(text))


def print_bands(label, history):
    reference = model.CoefficientSet()
    print(f"  {label:34s}  offset {band(history, 'offset', reference):3d}  gain {band(history, 'gain', reference):3d}"
          f"  skew {band(history, 'skew', reference):3d}  taps {band(history, 'fir', reference):4d}")


# --------------------------------------------------------------------------
# Studies
# --------------------------------------------------------------------------

def study_ideal(passes):
    print_title(f"DR-01 a. Ideal converter, {passes} passes, MU_INNER 16, MU_FIR 16")
    print("  Largest |W - default| over the run in LSB of each word, and images of a")
    print("  1.30 GHz test tone before and after (total / largest, dBc)")
    ideal = vectors.Mismatch()
    sources = (("free-running tones", calibration_source(ideal)),
               ("tones on a 0.0001 fs grid", calibration_source(ideal, frequencies=ROUND_TONES)),
               ("bench block repeated", periodic_source(ideal)))
    for label, source in sources:
        history, measures = run(source, passes, measure=lambda c: image_level(c, ideal), checkpoints=[passes])
        print_bands(label, history)
        print(f"  {'':34s}  images {measures[0][0]:.1f} / {measures[0][1]:.1f} before,"
              f" {measures[passes][0]:.1f} / {measures[passes][1]:.1f} after")


def study_planted(long_passes, seed, steps, low_band):
    mismatch = vectors.planted_mismatch(np.random.default_rng(seed))
    ideal = vectors.Mismatch()
    floor = image_level(model.CoefficientSet(), ideal)
    checkpoints = [p for p in (60, 240, 600, 1200, 2400, 4800) if p < long_passes] + [long_passes]
    if low_band:
        label = "two tones, 596 and 1312 MHz"
        keywords = dict(frequencies=LOW_TONES, amplitudes=LOW_AMPLITUDES, phases=PHASES[:2])
    else:
        label = "four tones, 596 to 3264 MHz"
        keywords = {}
    print_title(f"DR-01 b. Planted errors (seed {seed}), free-running {label}, {long_passes} passes")
    print("  Planted: gain within 1%, offset within 3 codes, skew within 3% of a sample,")
    print("  one T/H tap error of 0.5 to 1% per T/H (the planted case of the vectors).")
    print(f"  Images of a 1.30 GHz tone, total / largest in dBc. Ideal converter:"
          f" {floor[0]:.1f} / {floor[1]:.1f}.")
    print("  Band: largest |W - default| of an ideal converter over the same run.")
    print(f"  {'MU':>7s}  " + "  ".join(f"{'pass ' + str(p):>13s}" for p in [0] + checkpoints)
          + "   band offset gain skew taps")
    finals = []
    for mu_inner, mu_fir in steps:
        history, measures = run(calibration_source(mismatch, **keywords), long_passes, mu_inner, mu_fir,
                                measure=lambda c: image_level(c, mismatch), checkpoints=checkpoints)
        finals.append((mu_inner, mu_fir, band_images(history[-1], mismatch)))
        start = band_images(history[0], mismatch)
        history, _ = run(calibration_source(ideal, **keywords), long_passes, mu_inner, mu_fir)
        reference = model.CoefficientSet()
        cells = "  ".join(f"{measures[p][0]:6.1f}/{measures[p][1]:6.1f}" for p in [0] + checkpoints)
        print(f"  {mu_inner:3d}/{mu_fir:<3d}  {cells}   {band(history, 'offset', reference):11d}"
              f" {band(history, 'gain', reference):4d} {band(history, 'skew', reference):4d}"
              f" {band(history, 'fir', reference):4d}", flush=True)
    frequencies = [b * 8000 / TEST_LENGTH for b in TEST_BINS]
    print(f"  Total images after pass {long_passes} by test tone, dBc")
    print(f"  {'MU':>7s}  " + "  ".join(f"{f:7.0f} MHz" for f in frequencies))
    print(f"  {'start':>7s}  " + "  ".join(f"{v:11.1f}" for v in start))
    for mu_inner, mu_fir, levels in finals:
        print(f"  {mu_inner:3d}/{mu_fir:<3d}  " + "  ".join(f"{v:11.1f}" for v in levels))
    omega = 2 * np.pi * np.array(frequencies) / 8000
    print("  Skew word that cancels a given skew, relative to its value at low frequency")
    print("  (omega / sin omega of the central difference): "
          + "  ".join(f"{f:.0f} MHz {r:.2f}" for f, r in zip(frequencies, omega / np.sin(omega))))


def study_modes(long_passes, seed):
    mismatch = vectors.planted_mismatch(np.random.default_rng(seed))
    source = calibration_source(mismatch, frequencies=LOW_TONES, amplitudes=LOW_AMPLITUDES, phases=PHASES[:2])
    history, _ = run(source, long_passes, 16, 255)
    print_title(f"DR-01 d. Remaining error by pattern across the frame, planted, two tones, MU 16/255")
    print("  Error of each inner word against the planted value by time position c = t mod 32,")
    print("  T/H means removed, as the DFT magnitude of pattern m (the image at m x 250 MHz")
    print("  from the tone), in LSB of the word. Targets: -4 x offset, -1024 x gain,")
    print("  -2048 x skew x 1.04 (omega / sin omega at 596 MHz).")
    position_path = model.path_of(np.arange(model.FRAME_SAMPLES))
    targets = {"offset": -4 * mismatch.offset, "gain": -1024 * mismatch.gain, "skew": -2048 * 1.04 * mismatch.skew}
    patterns = [1, 2, 4, 7, 12, 15]
    print(f"  {'word':6s} {'pass':>5s}  " + "  ".join(f"m={m:<4d}" for m in patterns))
    for name, target in targets.items():
        for index in sorted({0, long_passes // 4, long_passes}):
            error = getattr(history[index], name) - target
            error = error - np.repeat(error.reshape(4, 8).mean(axis=1), 8)
            spectrum = np.abs(np.fft.rfft(error[position_path])) / (model.FRAME_SAMPLES / 2)
            print(f"  {name:6s} {index:5d}  " + "  ".join(f"{spectrum[m]:6.2f}" for m in patterns))


CONVERGENCE_CHECKPOINTS = (100, 300, 1000, 3000, 10000)


def convergence_run(mismatch, passes, mu_inner, mu_fir):
    """Live sets and total images of the 1.30 GHz test tone over a run on the four tones."""
    checkpoints = [p for p in CONVERGENCE_CHECKPOINTS if p < passes] + [passes]
    return run(calibration_source(mismatch), passes, mu_inner, mu_fir,
               measure=lambda c: image_level(c, mismatch)[0], checkpoints=checkpoints)


def convergence(passes, mu_inner=64, mu_fir=64, seed=2002):
    mismatch = vectors.planted_mismatch(np.random.default_rng(seed))
    return convergence_run(mismatch, passes, mu_inner, mu_fir)[1]


def best_fit(mismatch, signal, count=65536, start=12345):
    """Words fitted by least squares to 4 s(t) on one input: what any adaptation could reach."""
    t = start + np.arange(count)
    x = vectors.convert(signal, start, count, mismatch).astype(float)
    inner = np.arange(1, count - 1)
    path = model.path_of(t[inner])
    rows = np.arange(len(inner))
    design = np.zeros((len(inner), 3 * model.PATHS + model.TRACK_HOLDS))
    design[rows, 3 * path] = 4 * x[inner]
    design[rows, 3 * path + 1] = 4 * (x[inner + 1] - x[inner - 1])
    design[rows, 3 * path + 2] = 1
    design[rows, 3 * model.PATHS + t[inner] % model.TRACK_HOLDS] = 4 * x[inner - 1]
    solution = np.linalg.lstsq(design, 4 * signal(t[inner].astype(float)), rcond=None)[0]

    words = model.CoefficientSet()
    words.gain = np.round(1024 * (solution[0:96:3] - 1)).astype(np.int64)
    words.skew = np.round(4096 * solution[1:96:3]).astype(np.int64)
    words.offset = np.round(solution[2:96:3]).astype(np.int64)
    words.fir[:, 0] = np.round(16384 * solution[96:]).astype(np.int64)
    return words


def study_convergence(long_passes, seed, ideal):
    if ideal:
        mismatch = vectors.Mismatch()
        print_title("DR-14. Ideal converter, free-running four tones, images against passes")
    else:
        mismatch = vectors.planted_mismatch(np.random.default_rng(seed))
        print_title(f"DR-14. Planted errors (seed {seed}), free-running four tones, images against passes")
    print("  Total images of a 1.30 GHz tone in dBc after each number of passes")
    checkpoints = [p for p in CONVERGENCE_CHECKPOINTS if p < long_passes] + [long_passes]
    print(f"  {'MU':>7s}  " + "  ".join(f"{p:>7d}" for p in [0] + checkpoints))
    for mu in (16, 64):
        history, measures = convergence_run(mismatch, long_passes, mu, mu)
        print(f"  {mu:3d}/{mu:<3d}  " + "  ".join(f"{measures[p]:7.1f}" for p in [0] + checkpoints), flush=True)
        if ideal:
            print_bands(f"largest |W - default|, MU {mu}/{mu}", history)
    if ideal:
        return

    words = best_fit(mismatch, vectors.tones(FREE_TONES, AMPLITUDES, PHASES))
    print("  Least-squares words on the four tones: images " + ", ".join(
        f"{b * 8000 / TEST_LENGTH:.0f} MHz {level:.1f}" for b, level in zip(TEST_BINS, band_images(words, mismatch))))


def study_bench_planted(seed):
    mismatch = vectors.planted_mismatch(np.random.default_rng(seed))
    print_title("DR-01 c. Planted case of the vectors: the repeated block, 6 passes")
    print("  Images of the 1.30 GHz test tone after each pass, total in dBc")
    for mu_inner, mu_fir in ((32, 128), (16, 16)):
        _, measures = run(periodic_source(mismatch), 6, mu_inner, mu_fir,
                          measure=lambda c: image_level(c, mismatch), checkpoints=range(1, 7))
        print(f"  MU {mu_inner}/{mu_fir}: " + "  ".join(f"{p}: {total:.1f}" for p, (total, _) in measures.items()))


def study_restore(passes, long_passes):
    print_title(f"Review 1. Common value drift, ideal converter, MU 16/16")
    print("  Mean word of each group after the run, in LSB: offset over 32 paths, gain")
    print("  and skew per T/H, taps per tap index (minus the default)")
    ideal = vectors.Mismatch()
    for label, frequencies in (("free-running tones", FREE_TONES), ("tones on a 0.0001 fs grid", ROUND_TONES)):
        for restore in (False, True):
            history, _ = run(calibration_source(ideal, frequencies=frequencies), long_passes, restore=restore)
            for index in (passes, long_passes):
                words = history[index]
                gain = words.gain.reshape(4, 8).mean(axis=1)
                skew = words.skew.reshape(4, 8).mean(axis=1)
                taps = words.fir.mean(axis=0) - model.default_fir()[0]
                print(f"  {label:26s} restore {'on ' if restore else 'off'} pass {index:4d}"
                      f"  offset {words.offset.mean():+6.2f}"
                      f"  gain {' '.join(f'{v:+6.2f}' for v in gain)}"
                      f"  skew {' '.join(f'{v:+6.2f}' for v in skew)}"
                      f"  taps {' '.join(f'{v:+6.2f}' for v in taps)}", flush=True)


def study_locked_tone(long_passes):
    print_title(f"Review 2. 1 GHz tone at 400 codes, ideal converter, MU 16/16")
    print("  Output amplitude of the tone (output LSB, 1,600 unadapted) and the adapted words")
    length = model.BLOCK_SAMPLES
    locked = vectors.convert(vectors.multitone([64], [400], [0.3], length), 0, length)
    free = [0.125 + 0.001 * np.sqrt(2)]
    record = vectors.convert(vectors.tones(free, [400], [0.3]), 0, 4096)
    cases = (("locked to the clock (1000.0 MHz)", ((lambda p: locked), True), locked, True),
             ("free-running (1011.3 MHz)", calibration_source(vectors.Mismatch(), 0.0, frequencies=free,
                                                            amplitudes=[400], phases=[0.3]), record, False))
    for label, source, test, periodic in cases:
        history, _ = run(source, long_passes)
        print(f"  {label}")
        for index in sorted(i for i in {0, 60, long_passes // 4, long_passes // 2, long_passes} if i <= long_passes):
            y = model.equalize(test, history[index], periodic=periodic).astype(float)
            amplitude = np.sqrt(2 * np.mean((y - y.mean()) ** 2))
            words = history[index]
            print(f"    after pass {index:4d}: tone {amplitude:7.1f}"
                  f"  offset {words.offset.min():+4d}..{words.offset.max():+4d}"
                  f"  gain {words.gain.min():+5d}..{words.gain.max():+5d}"
                  f"  centre taps {' '.join(str(v) for v in words.fir[:, 1])}", flush=True)


def study_fraction(passes):
    print_title(f"Review 3. Gain wander on an ideal converter, free-running tones, {passes} passes")
    print("  Gain words over the run: largest |g| and RMS over paths and passes (LSB of 1/1024)")
    ideal = vectors.Mismatch()
    cases = (("10 fraction bits, MU_INNER 16", 16, model.FRACTION_BITS),
             ("10 fraction bits, MU_INNER 4", 4, model.FRACTION_BITS),
             ("no fraction bits, 1 LSB a step", 1, 0))
    for label, mu, bits in cases:
        history, _ = run(calibration_source(ideal), passes, mu_inner=mu, fraction_bits=bits)
        gains = np.array([h.gain for h in history])
        print(f"  {label:32s}  largest {int(np.abs(gains).max()):4d}  rms {np.sqrt(np.mean(gains ** 2)):7.2f}")
    print("  Without fraction bits a step of MU/1024 LSB (MU < 512) rounds to zero, so")
    print("  the smallest step that moves a word at all is a whole LSB.")


def study_residual_range():
    print_title("Review 4. Residual range on large high-frequency tones, ideal converter")
    print("  Largest |res| over every pass kind (limit 32,767), and the block sum before /4")
    length = model.BLOCK_SAMPLES
    for frequency_bin in (231, 240, 247, 255):
        x = vectors.convert(vectors.multitone([frequency_bin], [511], [0.4], length), 0, length)
        y = model.equalize(x, model.CoefficientSet(), periodic=True)
        largest = max((int(np.abs(model.block_residuals(x, y, kind, periodic=True)).max()), kind)
                      for kind in (0, 1, 2, 4, 5, 6))
        print(f"  {frequency_bin * 8000 / length:7.1f} MHz, 511 codes: largest |res| {largest[0]:6d}"
              f" (kind {largest[1]}), sum about {4 * largest[0]:6d}, which would"
              f" {'wrap' if 4 * largest[0] > 32767 else 'fit'} in 16 bits")
    x = vectors.convert(vectors.multitone([255], [511], [np.pi / 2], length), 0, length)
    coefficients = model.CoefficientSet()
    coefficients.gain[:] = 1023
    y = model.equalize(x, coefficients, periodic=True)
    residual = model.block_residuals(x, y, model.KIND_GAIN, periodic=True)
    print(f"  3984.4 MHz with every gain word at 1023 (output clamped): largest |res|"
          f" {int(np.abs(residual).max())}")
    print(f"  Bound by construction: 16 x 2048 / 4 = 8,192")


def main():
    parser = argparse.ArgumentParser(description="Adaptation studies on the tieq model.")
    parser.add_argument("--passes", type=int, default=60)
    parser.add_argument("--long", type=int, default=1200, help="passes of the long runs")
    parser.add_argument("--low-band", action="store_true", help="planted runs on the two-tone input")
    parser.add_argument("--seed", type=int, default=2002)
    parser.add_argument("--ideal", action="store_true", help="convergence runs on an ideal converter")
    parser.add_argument("--steps", default="16/16,16/255,32/255,8/128",
                        help="MU_INNER/MU_FIR pairs of the convergence runs")
    parser.add_argument("--only", default="ideal,planted,convergence,modes,bench,restore,tone,fraction,range")
    arguments = parser.parse_args()
    chosen = set(arguments.only.split(","))
    steps = [tuple(int(v) for v in pair.split("/")) for pair in arguments.steps.split(",")]

    print(f"tieq adaptation studies: passes of 256 blocks, NTAPS {model.NTAPS}")
    if "ideal" in chosen:
        study_ideal(arguments.passes)
    if "planted" in chosen:
        study_planted(arguments.long, arguments.seed, steps, arguments.low_band)
    if "convergence" in chosen:
        study_convergence(arguments.long, arguments.seed, arguments.ideal)
    if "modes" in chosen:
        study_modes(arguments.long, arguments.seed)
    if "bench" in chosen:
        study_bench_planted(arguments.seed)
    if "restore" in chosen:
        study_restore(arguments.passes, arguments.long)
    if "tone" in chosen:
        study_locked_tone(arguments.long)
    if "fraction" in chosen:
        study_fraction(arguments.passes)
    if "range" in chosen:
        study_residual_range()
    return 0


if __name__ == "__main__":
    sys.exit(main())
