# ==========================================================================
# tieq_model.py  Bit-exact reference model of tieq
# ==========================================================================

from dataclasses import dataclass, field

import numpy as np

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

NTAPS          = 2
LANES          = 8
FRAME_CYCLES   = 4
FRAME_SAMPLES  = LANES * FRAME_CYCLES
TRACK_HOLDS    = 4
SUBADCS        = 8
PATHS          = TRACK_HOLDS * SUBADCS
BLOCK_FRAMES   = 16
BLOCK_CYCLES   = BLOCK_FRAMES * FRAME_CYCLES
BLOCK_SAMPLES  = BLOCK_CYCLES * LANES
PASS_BLOCKS    = 256
FRACTION_BITS  = 10

INPUT_BITS     = 10
FIR_OUT_BITS   = 13
OUTPUT_BITS    = 12
OFFSET_BITS    = 10
GAIN_BITS      = 11
SKEW_BITS      = 11
TAP_BITS       = 16
RESIDUAL_BITS  = 16
SUM_BITS       = 18
UNITY_TAP      = 1 << 14

KIND_OFFSET    = 0
KIND_GAIN      = 1
KIND_SKEW      = 2
KIND_TAP       = 4
KIND_NAMES     = {0: "offset", 1: "gain", 2: "skew", 4: "tap 0", 5: "tap 1", 6: "tap 2", 7: "tap 3"}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

ADDR_STATUS      = 0x0000
ADDR_CTRL        = 0x0010
ADDR_COMMAND     = 0x0011
ADDR_STEP        = 0x0012
ADDR_PASS        = 0x0013
ADDR_INNER       = 0x0100
ADDR_INNER_FRAC  = 0x0120
ADDR_FIR         = 0x0140
ADDR_FIR_FRAC    = 0x0150
ADDR_RESIDUAL    = 0x1000

DEFAULT_MU_INNER = 16
DEFAULT_MU_FIR   = 16


# --------------------------------------------------------------------------
# Integer helpers
# --------------------------------------------------------------------------

def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def sign_bit(value):
    return np.where(np.asarray(value) >= 0, 1, -1)


def sgn3(value):
    return np.sign(value).astype(np.int64)


# --------------------------------------------------------------------------
# Sample order and paths
# --------------------------------------------------------------------------

def bitrev3(k):
    return ((k & 1) << 2) | (k & 2) | ((k >> 2) & 1)


def to_converter_order(samples):
    """Slot k carries time index bitrev3(k)."""
    return [samples[bitrev3(k)] for k in range(LANES)]


def to_time_order(slots):
    return [slots[bitrev3(j)] for j in range(LANES)]


def track_hold_of(t):
    return np.asarray(t) % TRACK_HOLDS


def path_of(t):
    t = np.asarray(t)
    return SUBADCS * (t % TRACK_HOLDS) + (t // TRACK_HOLDS) % SUBADCS


def lane_path(lane, phase):
    return SUBADCS * (lane % 4) + 2 * phase + lane // 4


# --------------------------------------------------------------------------
# Coefficient sets
# --------------------------------------------------------------------------

@dataclass
class CoefficientSet:
    fir: np.ndarray = field(default_factory=lambda: default_fir())
    offset: np.ndarray = field(default_factory=lambda: np.zeros(PATHS, dtype=np.int64))
    gain: np.ndarray = field(default_factory=lambda: np.zeros(PATHS, dtype=np.int64))
    skew: np.ndarray = field(default_factory=lambda: np.zeros(PATHS, dtype=np.int64))

    def copy(self):
        return CoefficientSet(self.fir.copy(), self.offset.copy(), self.gain.copy(), self.skew.copy())


def default_fir(ntaps=NTAPS):
    taps = np.zeros((TRACK_HOLDS, ntaps), dtype=np.int64)
    taps[:, 1] = UNITY_TAP
    return taps


def inner_word(offset, gain, skew):
    return (to_unsigned(offset, OFFSET_BITS)
            | to_unsigned(gain, GAIN_BITS) << 10
            | to_unsigned(skew, SKEW_BITS) << 21)


def inner_fields(word):
    return (to_signed(word, OFFSET_BITS),
            to_signed(word >> 10, GAIN_BITS),
            to_signed(word >> 21, SKEW_BITS))


# --------------------------------------------------------------------------
# Datapath
# --------------------------------------------------------------------------

def _extend(values, margin, periodic):
    values = np.asarray(values, dtype=np.int64)
    if periodic:
        return np.concatenate([values[len(values) - margin:], values, values[:margin]])
    pad = np.zeros(margin, dtype=np.int64)
    return np.concatenate([pad, values, pad])


def _per_sample_sets(coefficients, t, periodic):
    """Coefficient arrays indexed by sample, from one set or one set per frame."""
    if isinstance(coefficients, CoefficientSet):
        return coefficients.fir[t % TRACK_HOLDS], coefficients.offset, coefficients.gain, coefficients.skew, None

    # Samples beyond either end take the set of the nearest frame of a
    # finite stream, or wrap for a periodic one.
    frames = len(coefficients)
    frame = t // FRAME_SAMPLES
    frame = frame % frames if periodic else np.clip(frame, 0, frames - 1)
    fir = np.stack([c.fir for c in coefficients])
    offset = np.stack([c.offset for c in coefficients])
    gain = np.stack([c.gain for c in coefficients])
    skew = np.stack([c.skew for c in coefficients])
    return fir[frame, t % TRACK_HOLDS], offset, gain, skew, frame


def fir_output(x, coefficients, periodic=False):
    """v[t] for t = -1 .. len(x), with zeros or wrap outside the stream."""
    count = len(x)
    t = np.arange(-1, count + 1)
    taps, _, _, _, _ = _per_sample_sets(coefficients, t, periodic)
    ntaps = taps.shape[1]
    margin = max(2, ntaps - 1)
    x_ext = _extend(x, margin, periodic)

    total = np.zeros(len(t), dtype=np.int64)
    for i in range(ntaps):
        total += taps[:, i] * x_ext[t - 1 + i + margin]
    return saturate((total + 2048) >> 12, FIR_OUT_BITS)


def equalize(x, coefficients, periodic=False):
    """y[t] for every sample of x.

    coefficients is one CoefficientSet or a list with one set per frame of
    32 samples. Each v[t] and y[t] uses the set of the frame that holds its
    own sample t, so at a load boundary y[t] of the last old-set sample
    reads a v[t + 1] already filtered with the new first-rank taps.
    """
    x = np.asarray(x, dtype=np.int64)
    count = len(x)
    v = fir_output(x, coefficients, periodic)
    t = np.arange(count)
    path = path_of(t)

    _, offset, gain, skew, frame = _per_sample_sets(coefficients, t, periodic)
    if frame is None:
        offset, gain, skew = offset[path], gain[path], skew[path]
    else:
        offset, gain, skew = offset[frame, path], gain[frame, path], skew[frame, path]

    centre = v[1:count + 1]
    difference = v[2:count + 2] - v[0:count]
    accumulator = 4 * (1024 + gain) * centre + skew * difference
    return saturate(((accumulator + 2048) >> 12) + offset, OUTPUT_BITS)


def load_boundary_sample(q):
    """First output sample on the new set for a load at clk_div4 edge E(q)."""
    assert q % 4 == 0
    return 8 * q - 32


# --------------------------------------------------------------------------
# Pin words
# --------------------------------------------------------------------------

def frame_marker(cycles):
    return (np.arange(cycles) % FRAME_CYCLES == 0).astype(np.int64)


def input_word(samples, frame):
    """{adc_frame, adc_data[79:0]} for the 8 samples of one cycle in time order."""
    word = int(frame) << 80
    for slot, value in enumerate(to_converter_order(list(samples))):
        word |= to_unsigned(value, INPUT_BITS) << (10 * slot)
    return word


def decode_input_word(word):
    slots = [to_signed(word >> (10 * k), INPUT_BITS) for k in range(LANES)]
    return to_time_order(slots), (word >> 80) & 1


def cycle_output_word(samples):
    """y[8n + j] at bits 12j + 11 .. 12j for one input cycle n."""
    word = 0
    for lane, value in enumerate(samples):
        word |= to_unsigned(value, OUTPUT_BITS) << (12 * lane)
    return word


def output_words(y, first_cycle_phase=0):
    """(acq_frame, acq_data) per output word, two input cycles per word.

    The stream must start on an even frame phase, because the gearbox pairs
    cycles 2w' and 2w' + 1 of a frame.
    """
    assert first_cycle_phase % 2 == 0
    y = np.asarray(y)
    words = []
    for start in range(0, len(y) - 15, 16):
        cycle = start // LANES
        data = 0
        for m in range(16):
            data |= to_unsigned(y[start + m], OUTPUT_BITS) << (12 * m)
        words.append((int((cycle + first_cycle_phase) % FRAME_CYCLES == 0), data))
    return words


# --------------------------------------------------------------------------
# Residual extractor
# --------------------------------------------------------------------------

def regressor(kind, x, y, t, periodic):
    if kind == KIND_OFFSET:
        return np.ones(len(t), dtype=np.int64)
    if kind == KIND_GAIN:
        return _at(y, t, periodic)
    if kind == KIND_SKEW:
        return _at(y, t + 1, periodic) - _at(y, t - 1, periodic)
    return _at(x, t - 1 + (kind - KIND_TAP), periodic)


def _at(values, t, periodic):
    if periodic:
        return values[t % len(values)]
    if t.min() < 0 or t.max() >= len(values):
        raise IndexError("sample outside the stream")
    return values[t]


def block_residuals(x, y, kind, start=0, blocks=None, periodic=False):
    """res[block, path] for blocks of 512 samples from sample start.

    x and y are the FIR input and the output stream. A finite stream must
    reach one sample past each end of the blocks.
    """
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    assert start % FRAME_SAMPLES == 0
    if blocks is None:
        blocks = (len(y) - start) // BLOCK_SAMPLES
    t = start + np.arange(blocks * BLOCK_SAMPLES)

    product = _at(y, t, periodic) * sign_bit(regressor(kind, x, y, t, periodic))

    # Column c = t mod 32 of a frame is path 8 (c mod 4) + c div 4
    by_column = product.reshape(blocks, BLOCK_FRAMES, FRAME_SAMPLES).sum(axis=1)
    column = np.arange(FRAME_SAMPLES)
    sums = np.zeros((blocks, PATHS), dtype=np.int64)
    sums[:, path_of(column)] = by_column

    assert np.abs(sums).max(initial=0) < 1 << (SUM_BITS - 1)
    residual = (sums + 2) >> 2
    assert np.abs(residual).max(initial=0) < 1 << (RESIDUAL_BITS - 1)
    return residual


def residual_bank_word(residual, bank):
    return to_unsigned(residual[2 * bank], 16) | to_unsigned(residual[2 * bank + 1], 16) << 16


# --------------------------------------------------------------------------
# Shadow bank
# --------------------------------------------------------------------------

def accumulator_limits(bits, fraction_bits=FRACTION_BITS):
    half = (1 << fraction_bits) >> 1
    top = 1 << (bits - 1)
    return -top * (1 << fraction_bits) - half, (top - 1) * (1 << fraction_bits) + half - 1


def word_of(accumulator, fraction_bits=FRACTION_BITS):
    half = (1 << fraction_bits) >> 1
    return (np.asarray(accumulator) + half) >> fraction_bits


@dataclass
class ShadowBank:
    """Adapted coefficients as A = W 2^10 + F."""
    fir: np.ndarray
    offset: np.ndarray
    gain: np.ndarray
    skew: np.ndarray
    fraction_bits: int = FRACTION_BITS

    @classmethod
    def from_set(cls, coefficients=None, fraction_bits=FRACTION_BITS):
        coefficients = coefficients or CoefficientSet()
        scale = 1 << fraction_bits
        return cls(coefficients.fir * scale, coefficients.offset * scale,
                   coefficients.gain * scale, coefficients.skew * scale, fraction_bits)

    def copy(self):
        return ShadowBank(self.fir.copy(), self.offset.copy(), self.gain.copy(),
                          self.skew.copy(), self.fraction_bits)

    def words(self):
        bits = self.fraction_bits
        return CoefficientSet(word_of(self.fir, bits), word_of(self.offset, bits),
                              word_of(self.gain, bits), word_of(self.skew, bits))

    def fractions(self):
        words = self.words()
        scale = 1 << self.fraction_bits
        return CoefficientSet(self.fir - scale * words.fir, self.offset - scale * words.offset,
                              self.gain - scale * words.gain, self.skew - scale * words.skew)


def load(bank):
    """Live coefficients after a load: W of every shadow coefficient."""
    return bank.words()


# --------------------------------------------------------------------------
# Register view of the shadow bank
# --------------------------------------------------------------------------

def _fraction_field(value):
    return to_unsigned(value, FRACTION_BITS)


def register_read(bank, address, ntaps=NTAPS):
    words = bank.words()
    fractions = bank.fractions()
    if ADDR_INNER <= address < ADDR_INNER + PATHS:
        p = address - ADDR_INNER
        return inner_word(words.offset[p], words.gain[p], words.skew[p])
    if ADDR_INNER_FRAC <= address < ADDR_INNER_FRAC + PATHS:
        # Bits 31:30 repeat the sign of the skew fraction, the top field
        p = address - ADDR_INNER_FRAC
        value = (_fraction_field(fractions.offset[p])
                 | _fraction_field(fractions.gain[p]) << 10
                 | _fraction_field(fractions.skew[p]) << 20)
        if fractions.skew[p] < 0:
            value |= 0xC000_0000
        return value
    if ADDR_FIR <= address < ADDR_FIR + 16 and (address - ADDR_FIR) % 4 < ntaps:
        # The 16-bit tap reads with bits 31:16 zero
        r, i = divmod(address - ADDR_FIR, 4)
        return to_unsigned(words.fir[r, i], TAP_BITS)
    if ADDR_FIR_FRAC <= address < ADDR_FIR_FRAC + 16 and (address - ADDR_FIR_FRAC) % 4 < ntaps:
        r, i = divmod(address - ADDR_FIR_FRAC, 4)
        return to_unsigned(fractions.fir[r, i], 32)
    raise KeyError(f"no shadow register at {address:#06x}")


def register_write(bank, address, data, ntaps=NTAPS):
    """Write to the shadow bank: a word write clears its fraction."""
    scale = 1 << bank.fraction_bits
    words = bank.words()
    if ADDR_INNER <= address < ADDR_INNER + PATHS:
        p = address - ADDR_INNER
        offset, gain, skew = inner_fields(data)
        bank.offset[p], bank.gain[p], bank.skew[p] = offset * scale, gain * scale, skew * scale
    elif ADDR_INNER_FRAC <= address < ADDR_INNER_FRAC + PATHS:
        p = address - ADDR_INNER_FRAC
        bank.offset[p] = words.offset[p] * scale + to_signed(data, 10)
        bank.gain[p] = words.gain[p] * scale + to_signed(data >> 10, 10)
        bank.skew[p] = words.skew[p] * scale + to_signed(data >> 20, 10)
    elif ADDR_FIR <= address < ADDR_FIR + 16 and (address - ADDR_FIR) % 4 < ntaps:
        r, i = divmod(address - ADDR_FIR, 4)
        bank.fir[r, i] = to_signed(data, TAP_BITS) * scale
    elif ADDR_FIR_FRAC <= address < ADDR_FIR_FRAC + 16 and (address - ADDR_FIR_FRAC) % 4 < ntaps:
        r, i = divmod(address - ADDR_FIR_FRAC, 4)
        bank.fir[r, i] = words.fir[r, i] * scale + to_signed(data, 10)
    else:
        raise KeyError(f"no shadow register at {address:#06x}")


def shadow_addresses(ntaps=NTAPS):
    addresses = [ADDR_INNER + p for p in range(PATHS)]
    addresses += [ADDR_INNER_FRAC + p for p in range(PATHS)]
    addresses += [ADDR_FIR + 4 * r + i for r in range(TRACK_HOLDS) for i in range(ntaps)]
    addresses += [ADDR_FIR_FRAC + 4 * r + i for r in range(TRACK_HOLDS) for i in range(ntaps)]
    return addresses


def step_word(mu_inner, mu_fir):
    return (mu_inner & 0xFF) | (mu_fir & 0xFF) << 8


# --------------------------------------------------------------------------
# LMS engine
# --------------------------------------------------------------------------

def pass_kind(pass_index, ntaps=NTAPS):
    if pass_index % 2 == 0:
        return (pass_index // 2) % 3
    return KIND_TAP + (pass_index // 2) % ntaps


@dataclass
class PassRecord:
    kind: int
    tally: np.ndarray
    correction: np.ndarray


def lms_pass(bank, residual, kind, mu, restore=True):
    """One pass of sign-sign steps on 256 residual rows, then the average restore.

    Returns the new bank and a record of the group tallies. A step counts
    in the tally as computed, also when the clamp keeps A from moving.
    """
    bank = bank.copy()
    residual = np.asarray(residual, dtype=np.int64)

    if kind >= KIND_TAP:
        tap = kind - KIND_TAP
        values = bank.fir[:, tap].copy()
        low, high = accumulator_limits(TAP_BITS, bank.fraction_bits)
        totals = residual.reshape(len(residual), TRACK_HOLDS, SUBADCS).sum(axis=2)
        steps = sgn3(TRACK_HOLDS * totals - totals.sum(axis=1, keepdims=True))
        groups = np.zeros(TRACK_HOLDS, dtype=np.int64)
        members = 4
    else:
        name, bits = {KIND_OFFSET: ("offset", OFFSET_BITS),
                      KIND_GAIN: ("gain", GAIN_BITS),
                      KIND_SKEW: ("skew", SKEW_BITS)}[kind]
        values = getattr(bank, name).copy()
        low, high = accumulator_limits(bits, bank.fraction_bits)
        steps = sgn3(PATHS * residual - residual.sum(axis=1, keepdims=True))
        if kind == KIND_OFFSET:
            groups = np.zeros(PATHS, dtype=np.int64)
            members = 32
        else:
            groups = np.arange(PATHS) // SUBADCS
            members = 8

    # Steps, clamped one at a time
    for row in steps:
        values = np.clip(values - mu * row, low, high)

    # Average restore
    tally = np.zeros(groups.max() + 1, dtype=np.int64)
    np.add.at(tally, groups, steps.sum(axis=0))
    shift = members.bit_length() - 1
    correction = (mu * tally + members // 2) >> shift
    if restore:
        values = np.clip(values + correction[groups], low, high)

    if kind >= KIND_TAP:
        bank.fir[:, tap] = values
    else:
        setattr(bank, name, values)
    return bank, PassRecord(kind, tally, correction)


def pass_residuals(x, coefficients, kind, periodic):
    """Residuals of one pass of 256 blocks under one live set.

    A periodic x must hold exactly one block, and every block of the pass
    then gives the same residuals. A finite x holds the 256 blocks with one
    frame of margin on each side.
    """
    if periodic:
        assert len(x) == BLOCK_SAMPLES
        y = equalize(x, coefficients, periodic=True)
        one = block_residuals(x, y, kind, periodic=True, blocks=1)
        return np.repeat(one, PASS_BLOCKS, axis=0)
    assert len(x) == PASS_BLOCKS * BLOCK_SAMPLES + 2 * FRAME_SAMPLES
    y = equalize(x, coefficients)
    return block_residuals(x, y, kind, start=FRAME_SAMPLES, blocks=PASS_BLOCKS)


def adaptation_pass(bank, pass_index, x, mu_inner=DEFAULT_MU_INNER, mu_fir=DEFAULT_MU_FIR,
                    periodic=True, restore=True, ntaps=NTAPS):
    """Collect, step, restore and load: returns the bank, residuals and record."""
    kind = pass_kind(pass_index, ntaps)
    residual = pass_residuals(x, load(bank), kind, periodic)
    mu = mu_fir if kind >= KIND_TAP else mu_inner
    bank, record = lms_pass(bank, residual, kind, mu, restore)
    return bank, residual, record
