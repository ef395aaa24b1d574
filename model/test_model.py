# ==========================================================================
# test_model.py  Unit tests of the tieq reference model
# ==========================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import study_adaptation as study
import tieq_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def stream_with(values, length=64):
    """A zero stream of length samples with values placed at given indices."""
    x = np.zeros(length, dtype=np.int64)
    for index, value in values.items():
        x[index] = value
    return x


# --------------------------------------------------------------------------
# Sample order and paths
# --------------------------------------------------------------------------

def test_converter_order_table():
    assert [model.bitrev3(k) for k in range(8)] == [0, 4, 2, 6, 1, 5, 3, 7]
    assert [model.bitrev3(k) % 4 for k in range(8)] == [0, 0, 2, 2, 1, 1, 3, 3]


def test_order_round_trip():
    samples = list(range(10, 18))
    slots = model.to_converter_order(samples)
    assert slots == [10, 14, 12, 16, 11, 15, 13, 17]
    assert model.to_time_order(slots) == samples


def test_paths():
    assert model.path_of(0) == 0
    assert model.path_of(1) == 8
    assert model.path_of(4) == 1
    assert model.path_of(31) == 31
    assert model.path_of(32) == 0
    for n in range(8):
        for lane in range(8):
            assert model.path_of(8 * n + lane) == model.lane_path(lane, n % 4)


def test_every_path_once_per_frame():
    assert sorted(model.path_of(np.arange(32))) == list(range(32))


# --------------------------------------------------------------------------
# First-rank FIR and inner equalizer
# --------------------------------------------------------------------------

def three_tap_set():
    return model.CoefficientSet(model.default_fir(3))


def test_fir_hand_case():
    coefficients = three_tap_set()
    coefficients.fir[1] = [1000, 16384, -2000]
    x = stream_with({4: 10, 5: 100, 6: -50})
    v = model.fir_output(x, coefficients)
    # Sample 5 is on T/H 1: 10 x 1000 + 100 x 16384 + 50 x 2000 = 1,748,400
    assert v[5 + 1] == (1_748_400 + 2048) >> 12 == 427


def test_fir_rounding_half_up():
    coefficients = three_tap_set()
    coefficients.fir[0] = [0, 2048, 0]
    # 2048 x 1 = 2048 rounds up to 1, -2048 rounds up to 0, -2049 to -1
    x = stream_with({0: 1, 4: -1})
    v = model.fir_output(x, coefficients)
    assert v[0 + 1] == 1
    assert v[4 + 1] == 0
    coefficients.fir[0] = [0, 2049, 0]
    assert model.fir_output(x, coefficients)[4 + 1] == -1


def test_fir_saturation():
    coefficients = three_tap_set()
    coefficients.fir[0] = [32767, 32767, 32767]
    coefficients.fir[1] = [-32768, -32768, -32768]
    x = stream_with({7: 511, 8: 511, 9: 511})
    v = model.fir_output(x, coefficients)
    assert v[8 + 1] == 4095
    x = stream_with({8: 511, 9: 511, 10: 511})
    assert model.fir_output(x, coefficients)[9 + 1] == -4096


def test_default_passes_four_x():
    x = np.arange(-256, 256)
    assert np.array_equal(model.equalize(x, model.CoefficientSet()), 4 * x)


def test_inner_hand_case():
    coefficients = model.CoefficientSet()
    p = model.path_of(9)
    coefficients.offset[p] = -3
    coefficients.gain[p] = 100
    coefficients.skew[p] = -200
    x = stream_with({8: 20, 9: 50, 10: 80})
    y = model.equalize(x, coefficients)
    # v = 80, 200, 320; a = 4 x 1124 x 200 - 200 x 240 = 851,200
    assert y[9] == ((851_200 + 2048) >> 12) - 3 == 205
    assert y[8] == 80 and y[10] == 320


def test_inner_saturation():
    coefficients = model.CoefficientSet()
    coefficients.gain[:] = 1023
    coefficients.offset[:] = 511
    x = stream_with({3: 511, 5: -512})
    y = model.equalize(x, coefficients)
    assert y[3] == 2047
    coefficients.offset[:] = -512
    assert model.equalize(x, coefficients)[5] == -2048


def test_edges_of_finite_and_periodic_streams():
    coefficients = model.CoefficientSet()
    coefficients.skew[:] = 1000
    x = stream_with({63: 100}, 64)
    finite = model.equalize(x, coefficients)
    periodic = model.equalize(x, coefficients, periodic=True)
    # y[0] sees v[-1] = 400 only when the stream wraps: d = -400
    assert finite[0] == 0
    assert periodic[0] == ((-1000 * 400 + 2048) >> 12) == -98


def test_frame_sets_switch_on_frame_boundary():
    old = model.CoefficientSet()
    new = model.CoefficientSet()
    new.offset[:] = 7
    x = np.zeros(96, dtype=np.int64)
    y = model.equalize(x, [old, new, new])
    assert (y[:32] == 0).all() and (y[32:] == 7).all()
    assert model.load_boundary_sample(8) == 32


# --------------------------------------------------------------------------
# Pin words
# --------------------------------------------------------------------------

def test_input_word():
    word = model.input_word([1, 2, 3, 4, 5, 6, 7, -1], 1)
    assert (word >> 80) == 1
    assert (word >> 10) & 0x3FF == 5
    assert (word >> 70) & 0x3FF == 0x3FF
    samples, frame = model.decode_input_word(word)
    assert samples == [1, 2, 3, 4, 5, 6, 7, -1] and frame == 1


def test_output_words():
    y = np.arange(32)
    words = model.output_words(y)
    assert [frame for frame, _ in words] == [1, 0]
    assert (words[1][1] >> 12) & 0xFFF == 17
    assert model.cycle_output_word([-1, 0, 0, 0, 0, 0, 0, 2]) == 0x002_000_000_000_000_000_000_fff


# --------------------------------------------------------------------------
# Residual extractor
# --------------------------------------------------------------------------

def test_residual_single_impulse():
    y = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
    y[100] = 100
    y[101] = -3
    residual = model.block_residuals(y, y, model.KIND_OFFSET, periodic=True)[0]
    # (100 + 2) >>> 2 = 25 and (-3 + 2) >>> 2 = -1
    assert residual[model.path_of(100)] == 25
    assert residual[model.path_of(101)] == -1
    assert np.count_nonzero(residual) == 2


def test_residual_regressor_signs():
    y = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
    y[100] = -100
    y[101] = -8
    gain = model.block_residuals(y, y, model.KIND_GAIN, periodic=True)[0]
    # Both samples are negative, so both products are positive
    assert gain[model.path_of(100)] == 25
    assert gain[model.path_of(101)] == 2
    skew = model.block_residuals(y, y, model.KIND_SKEW, periodic=True)[0]
    # Regressor y[t+1] - y[t-1]: -8 at 100, +100 at 101
    assert skew[model.path_of(100)] == 25
    assert skew[model.path_of(101)] == (-8 + 2) >> 2 == -2
    x = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
    x[99] = -5
    tap0 = model.block_residuals(x, y, model.KIND_TAP + 0, periodic=True)[0]
    # Tap 0 regressor of sample 100 is x[99], of sample 101 the zero x[100]
    assert tap0[model.path_of(100)] == 25
    assert tap0[model.path_of(101)] == -2


def test_residual_bank_word():
    residual = np.zeros(32, dtype=np.int64)
    residual[4], residual[5] = -2, 3
    assert model.residual_bank_word(residual, 2) == 0x0003_FFFE


def test_residual_bound_on_full_scale_tone():
    t = np.arange(model.BLOCK_SAMPLES)
    y = np.where(t % 2 == 0, 2047, -2048)
    residual = model.block_residuals(y, y, model.KIND_GAIN, periodic=True)
    # 16 x 2048 = 32,768 on the odd paths, the largest sum there can be
    assert np.abs(residual).max() == 8192


# --------------------------------------------------------------------------
# LMS engine
# --------------------------------------------------------------------------

def test_accumulator_limits():
    assert model.accumulator_limits(10) == (-512 * 1024 - 512, 511 * 1024 + 511)
    low, high = model.accumulator_limits(16)
    assert model.word_of(low) == -32768 and model.word_of(high) == 32767
    assert model.word_of(low - 1) == -32769 and model.word_of(high + 1) == 32768


def test_offset_pass_hand_case():
    bank = model.ShadowBank.from_set()
    residual = np.zeros((256, 32), dtype=np.int64)
    residual[:, 0] = 32
    bank, record = model.lms_pass(bank, residual, model.KIND_OFFSET, 16)
    # Path 0 steps +1, the others -1: D = 256 x (1 - 31) = -7680
    assert record.tally.tolist() == [-7680]
    assert record.correction.tolist() == [(16 * -7680 + 16) >> 5] == [-3840]
    assert bank.offset[0] == -4096 - 3840
    assert (bank.offset[1:] == 4096 - 3840).all()
    assert bank.offset.sum() == 0
    assert model.load(bank).offset[0] == -8
    assert bank.fractions().offset[0] == 256


def test_offset_pass_without_restore_drifts():
    bank = model.ShadowBank.from_set()
    residual = np.zeros((256, 32), dtype=np.int64)
    residual[:, 0] = 32
    bank, _ = model.lms_pass(bank, residual, model.KIND_OFFSET, 16, restore=False)
    assert bank.offset.sum() == 256 * 16 * 30


def test_gain_groups_restore_per_track_hold():
    bank = model.ShadowBank.from_set()
    residual = np.zeros((256, 32), dtype=np.int64)
    residual[:, 0:8] = 10
    bank, record = model.lms_pass(bank, residual, model.KIND_GAIN, 4)
    assert record.tally.tolist() == [2048, -2048, -2048, -2048]
    assert (bank.gain == 0).all()


def test_first_rank_pass_hand_case():
    bank = model.ShadowBank.from_set()
    residual = np.zeros((256, 32), dtype=np.int64)
    residual[:, 0:8] = 1
    bank, record = model.lms_pass(bank, residual, model.KIND_TAP + 0, 100)
    # R = (8, 0, 0, 0), steps (+1, -1, -1, -1), D = -512, corr = -12800
    assert record.tally.tolist() == [-512]
    assert bank.fir[:, 0].tolist() == [-38400, 12800, 12800, 12800]
    assert model.load(bank).fir[:, 0].tolist() == [-37, 13, 13, 13]
    assert bank.fractions().fir[:, 0].tolist() == [-512, -512, -512, -512]
    assert (bank.fir[:, 1] == 16384 * 1024).all()


def test_clamp_holds_word_inside_its_width():
    bank = model.ShadowBank.from_set()
    bank.offset[:] = 511 * 1024
    residual = np.zeros((256, 32), dtype=np.int64)
    residual[:, 0] = -1
    bank, _ = model.lms_pass(bank, residual, model.KIND_OFFSET, 255, restore=False)
    assert bank.offset[0] == 511 * 1024 + 511
    assert model.load(bank).offset[0] == 511


def test_equal_residuals_give_no_step():
    bank = model.ShadowBank.from_set()
    residual = np.full((256, 32), 77, dtype=np.int64)
    new, record = model.lms_pass(bank, residual, model.KIND_SKEW, 16)
    assert (record.tally == 0).all() and (new.skew == 0).all()


def test_pass_sequence():
    assert [model.pass_kind(n, 3) for n in range(12)] == [0, 4, 1, 5, 2, 6] * 2
    assert [model.pass_kind(n, 2) for n in range(6)] == [0, 4, 1, 5, 2, 4]


# --------------------------------------------------------------------------
# Register view
# --------------------------------------------------------------------------

def test_register_writes_and_reads():
    bank = model.ShadowBank.from_set()
    model.register_write(bank, 0x0105, model.inner_word(-3, 100, -200))
    assert model.inner_fields(model.register_read(bank, 0x0105)) == (-3, 100, -200)
    model.register_write(bank, 0x0125, (5 & 0x3FF) | (0x3FF << 10) | (0x200 << 20))
    assert model.register_read(bank, 0x0125) == 0xE000_0000 | (0x3FF << 10) | 5
    assert bank.gain[5] == 100 * 1024 - 1
    model.register_write(bank, 0x0105, model.inner_word(-3, 100, -200))
    assert model.register_read(bank, 0x0125) == 0
    model.register_write(bank, 0x0145, 0xFFFF_8000)
    assert model.register_read(bank, 0x0145) == 0x8000
    model.register_write(bank, 0x0155, 0x200)
    assert model.register_read(bank, 0x0155) == 0xFFFF_FE00
    with pytest.raises(KeyError):
        model.register_read(bank, 0x0140 + model.NTAPS)


# --------------------------------------------------------------------------
# Committed vectors
# --------------------------------------------------------------------------

def check_finite_case(folder):
    """Mismatching output words of a finite case, against the model."""
    stimulus = [int(line, 16) for line in (folder / "stimulus.hex").read_text().split()]
    expected = [int(line, 16) for line in (folder / "expected.hex").read_text().split()]
    bank = model.ShadowBank.from_set()
    for line in (folder / "setup.hex").read_text().split():
        model.register_write(bank, int(line[:4], 16), int(line[4:], 16))
    x = np.concatenate([model.decode_input_word(word)[0] for word in stimulus])
    y = model.equalize(x, model.load(bank))
    words = [model.cycle_output_word(y[8 * n:8 * n + 8]) for n in range(len(stimulus))]
    return sum(a != b for a, b in zip(words, expected)) + abs(len(words) - len(expected))


def test_committed_case_matches_model():
    assert check_finite_case(CASES / "workload") == 0


def test_check_fails_on_a_wrong_input(tmp_path):
    shutil.copytree(CASES / "workload", tmp_path / "workload")
    path = tmp_path / "workload" / "stimulus.hex"
    lines = path.read_text().split()
    lines[100] = lines[100][:-1] + ("0" if lines[100][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    assert check_finite_case(tmp_path / "workload") > 0


def test_generator_reproduces_committed_files():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


# --------------------------------------------------------------------------
# Vector forms against the formulas sample by sample
# --------------------------------------------------------------------------

def direct_output(x, coefficients):
    def sample(t):
        return int(x[t]) if 0 <= t < len(x) else 0

    def clamp(value, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))

    def v(t):
        r = t % 4
        total = sum(int(coefficients.fir[r, i]) * sample(t - 1 + i) for i in range(coefficients.fir.shape[1]))
        return clamp((total + 2048) >> 12, 13)

    y = []
    for t in range(len(x)):
        p = 8 * (t % 4) + (t // 4) % 8
        a = 4 * (1024 + int(coefficients.gain[p])) * v(t) + int(coefficients.skew[p]) * (v(t + 1) - v(t - 1))
        y.append(clamp(((a + 2048) >> 12) + int(coefficients.offset[p]), 12))
    return y


def test_equalize_matches_formulas():
    rng = np.random.default_rng(5)
    coefficients = model.CoefficientSet(rng.integers(-32768, 32768, (4, 3)), rng.integers(-512, 512, 32),
                                        rng.integers(-1024, 1024, 32), rng.integers(-1024, 1024, 32))
    x = rng.integers(-512, 512, 200)
    assert model.equalize(x, coefficients).tolist() == direct_output(x, coefficients)
    coefficients.fir //= 8
    assert model.equalize(x, coefficients).tolist() == direct_output(x, coefficients)


def test_residuals_match_formulas():
    rng = np.random.default_rng(6)
    x = rng.integers(-512, 512, model.BLOCK_SAMPLES)
    y = rng.integers(-2048, 2048, model.BLOCK_SAMPLES)
    for kind in (0, 1, 2, 4, 5, 6):
        sums = [0] * 32
        for t in range(model.BLOCK_SAMPLES):
            e = y[t]
            z = {0: 1, 1: y[t], 2: y[(t + 1) % model.BLOCK_SAMPLES] - y[t - 1]}.get(kind)
            if z is None:
                z = x[(t - 1 + kind - 4) % model.BLOCK_SAMPLES]
            sums[8 * (t % 4) + (t // 4) % 8] += e * (1 if z >= 0 else -1)
        expected = [(s + 2) >> 2 for s in sums]
        assert model.block_residuals(x, y, kind, periodic=True)[0].tolist() == expected


# --------------------------------------------------------------------------
# Adaptation
# --------------------------------------------------------------------------

def test_planted_case_converges():
    # Specification, section 10: -41.6 dBc after 300 passes at MU 64/64
    images = study.convergence(300)
    assert images[300] <= -41.1, f"images after 300 passes {images[300]:.1f} dBc, from {images[0]:.1f}"
