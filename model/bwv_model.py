import os
from dataclasses import dataclass

import numpy as np

# SIZES
LAYERS = 4
ANTENNAS = 16
PRBS = 273
BUNDLES = 23
PRBS_PER_BUNDLE = 12
RES_PER_PRB = 12
BEAMS_PER_BANK = 128
SLOT_COUNTS = 5120
REPORT_BEATS = 2 + BEAMS_PER_BANK
PACKET_SLOT_REPORT = 0x01

# WIDTHS
SAMPLE_BITS = 8
EXPONENT_BITS = 4
SHIFT_BITS = 5
TAP_BITS = 16
PRODUCT_BITS = 17
ALIGNED_BITS = 32
LAYER_SUM_BITS = 34
Y_BITS = 17
ERROR_BITS = 18
SQUARE_BITS = 35
SUM_BITS = 40
COUNT_BITS = 24
BEAM_BITS = 15

Y_MIN = -(1 << (Y_BITS - 1))
Y_MAX = (1 << (Y_BITS - 1)) - 1


# RANGE CHECKS

def require_signed(values, bits, name):
    values = np.asarray(values)
    if values.size == 0:
        return
    if values.min() < -(1 << (bits - 1)) or values.max() >= 1 << (bits - 1):
        raise OverflowError(f"{name} leaves its {bits}-bit signed range")


def require_unsigned(values, bits, name):
    values = np.asarray(values)
    if values.size == 0:
        return
    if values.min() < 0 or values.max() >= 1 << bits:
        raise OverflowError(f"{name} leaves its {bits}-bit unsigned range")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# FIXED POINT

def products(w_i, w_q, x_i, x_q):
    p_i = w_i * x_i - w_q * x_q
    p_q = w_i * x_q + w_q * x_i
    return p_i, p_q


def round_shift(layer_sum, shift):
    if shift == 0:
        return layer_sum
    return (layer_sum + (1 << (shift - 1))) >> shift


def saturate(value):
    return np.clip(value, Y_MIN, Y_MAX)


def recompute(w_i, w_q, x_i, x_q, exponent, layer_use, shift):
    """Layers run along the last axis, and the other axes broadcast."""
    w_i, w_q, x_i, x_q, exponent = (np.asarray(value, dtype=np.int64) for value in (w_i, w_q, x_i, x_q, exponent))
    layer_use = np.asarray(layer_use, dtype=bool)

    # inputs
    for value, name in ((w_i, "weight I"), (w_q, "weight Q"), (x_i, "grid I"), (x_q, "grid Q")):
        require_signed(value, SAMPLE_BITS, name)
    require_unsigned(exponent, EXPONENT_BITS, "exponent")
    require_unsigned(shift, SHIFT_BITS, "round shift")

    # products and alignment
    p_i, p_q = products(w_i, w_q, x_i, x_q)
    require_signed(p_i, PRODUCT_BITS, "product I")
    require_signed(p_q, PRODUCT_BITS, "product Q")
    aligned_i = np.where(layer_use, p_i << exponent, 0)
    aligned_q = np.where(layer_use, p_q << exponent, 0)
    require_signed(aligned_i, ALIGNED_BITS, "aligned product I")
    require_signed(aligned_q, ALIGNED_BITS, "aligned product Q")

    # layer sum
    sum_i = aligned_i.sum(axis=-1)
    sum_q = aligned_q.sum(axis=-1)
    require_signed(sum_i, LAYER_SUM_BITS, "layer sum I")
    require_signed(sum_q, LAYER_SUM_BITS, "layer sum Q")

    # rounding and saturation
    rounded_i = round_shift(sum_i, int(shift))
    rounded_q = round_shift(sum_q, int(shift))
    y_i = saturate(rounded_i)
    y_q = saturate(rounded_q)
    saturated = (y_i != rounded_i) | (y_q != rounded_q)
    return y_i, y_q, saturated


def error(tap_i, tap_q, y_i, y_q):
    require_signed(tap_i, TAP_BITS, "tap I")
    require_signed(tap_q, TAP_BITS, "tap Q")
    d_i = np.asarray(tap_i, dtype=np.int64) - y_i
    d_q = np.asarray(tap_q, dtype=np.int64) - y_q
    require_signed(d_i, ERROR_BITS, "error I")
    require_signed(d_q, ERROR_BITS, "error Q")
    return d_i, d_q


def squared_error(d_i, d_q):
    square = d_i * d_i + d_q * d_q
    require_unsigned(square, SQUARE_BITS, "squared error")
    return square


def saturating_add(total, addend, bits):
    return min(total + addend, (1 << bits) - 1)


# STALE RULES

@dataclass
class Classification:
    in_use: np.ndarray      # [..., layer]
    checked: np.ndarray
    beam_high: np.ndarray   # stale only because the beam ID is 128 or above
    beam: np.ndarray        # beam ID of the lowest layer in use, -1 where none is


def classify(weights_valid, current, beams):
    weights_valid = np.asarray(weights_valid, dtype=bool)
    current = np.asarray(current, dtype=bool)
    beams = np.asarray(beams, dtype=np.int64)

    in_use = weights_valid & current
    consistent = np.all(weights_valid == current, axis=-1)
    usable = consistent & np.any(in_use, axis=-1)

    lowest = np.argmax(in_use, axis=-1)
    beam = np.take_along_axis(beams, lowest[..., np.newaxis], axis=-1)[..., 0]
    beam = np.where(np.any(in_use, axis=-1), beam, -1)

    beam_high = usable & (beam >= BEAMS_PER_BANK)
    checked = usable & ~beam_high
    return Classification(in_use, checked, beam_high, beam)


# CASE

@dataclass
class Case:
    slot_count: int
    symbol: int
    round_shift: int
    pairs: int                  # RE pairs delivered from RE 0 of the symbol
    weights_valid: np.ndarray   # [layer, bundle]
    beams: np.ndarray           # [layer, bundle]
    weights_i: np.ndarray       # [layer, bundle, antenna]
    weights_q: np.ndarray
    current: np.ndarray         # [layer, PRB] grid row current for this slot and symbol
    exponents: np.ndarray       # [layer, PRB]
    grid_i: np.ndarray          # [layer, PRB, RE of the PRB]
    grid_q: np.ndarray
    taps_i: np.ndarray          # [antenna, RE]
    taps_q: np.ndarray


@dataclass
class Recomputation:
    classification: Classification   # per RE
    layer_use: np.ndarray             # [RE, layer] as the lanes see it
    y_i: np.ndarray                   # [RE, antenna]
    y_q: np.ndarray
    saturated: np.ndarray


def gather(case):
    res = np.arange(2 * case.pairs)
    prb = res // RES_PER_PRB
    position = res % RES_PER_PRB
    bundle = prb // PRBS_PER_BUNDLE
    layer = np.arange(LAYERS)[np.newaxis, :]
    antenna = np.arange(ANTENNAS)[np.newaxis, :, np.newaxis]

    # per RE and layer
    inputs = {
        "weights_valid": case.weights_valid[layer, bundle[:, np.newaxis]],
        "beams": case.beams[layer, bundle[:, np.newaxis]],
        "current": case.current[layer, prb[:, np.newaxis]],
        "exponent": case.exponents[layer, prb[:, np.newaxis]],
        "x_i": case.grid_i[layer, prb[:, np.newaxis], position[:, np.newaxis]],
        "x_q": case.grid_q[layer, prb[:, np.newaxis], position[:, np.newaxis]],
    }

    # per RE, antenna and layer
    layer = layer[:, np.newaxis, :]
    inputs["w_i"] = case.weights_i[layer, bundle[:, np.newaxis, np.newaxis], antenna]
    inputs["w_q"] = case.weights_q[layer, bundle[:, np.newaxis, np.newaxis], antenna]
    return inputs


def recompute_case(case):
    inputs = gather(case)
    classification = classify(inputs["weights_valid"], inputs["current"], inputs["beams"])

    # Stale REs pass through the lanes with every layer unused, as in the RTL.
    layer_use = classification.in_use & classification.checked[:, np.newaxis]

    y_i, y_q, saturated = recompute(
        inputs["w_i"],
        inputs["w_q"],
        inputs["x_i"][:, np.newaxis, :],
        inputs["x_q"][:, np.newaxis, :],
        inputs["exponent"][:, np.newaxis, :],
        layer_use[:, np.newaxis, :],
        case.round_shift,
    )
    return Recomputation(classification, layer_use, y_i, y_q, saturated)


# FLOATING POINT

def float_recompute(case, layer_use):
    """Complex matrix product of weights and layer samples, y = W x per RE."""
    inputs = gather(case)
    x = (inputs["x_i"] + 1j * inputs["x_q"]) * np.exp2(inputs["exponent"]) * layer_use
    weights = inputs["w_i"] + 1j * inputs["w_q"]
    y = np.matmul(weights, x[:, :, np.newaxis])[:, :, 0]
    return y / 2.0 ** case.round_shift


def largest_difference(recomputation, y_float):
    """Largest |y fixed - y float| in LSBs over checked, unsaturated antenna REs."""
    compared = recomputation.classification.checked[:, np.newaxis] & ~recomputation.saturated
    if not compared.any():
        return 0.0
    difference_i = np.abs(recomputation.y_i - y_float.real)[compared]
    difference_q = np.abs(recomputation.y_q - y_float.imag)[compared]
    largest = float(max(difference_i.max(), difference_q.max()))
    if largest > 0.5:
        raise AssertionError(f"fixed and floating y differ by {largest} LSB without saturation")
    return largest


# SLOT CHECK

@dataclass
class SlotResult:
    checked: int                # antenna REs
    stale: int
    stale_beam_high: int
    sums: list                  # per beam ID of the bank
    counts: list
    largest_difference: float   # LSBs of y
    saturated: int              # checked antenna REs whose y saturated


def check_slot(case):
    recomputation = recompute_case(case)
    classification = recomputation.classification
    d_i, d_q = error(case.taps_i.T, case.taps_q.T, recomputation.y_i, recomputation.y_q)
    squares = squared_error(d_i, d_q)

    # accumulation
    # The squares are non-negative, so a saturating sum per antenna RE equals the RTL's per-cycle sum of lanes.
    sums = [0] * BEAMS_PER_BANK
    counts = [0] * BEAMS_PER_BANK
    for re in np.flatnonzero(classification.checked):
        row = int(classification.beam[re])
        for square in squares[re]:
            sums[row] = saturating_add(sums[row], int(square), SUM_BITS)
            counts[row] = saturating_add(counts[row], 1, COUNT_BITS)

    # floating-point comparison
    y_float = float_recompute(case, recomputation.layer_use)
    difference = largest_difference(recomputation, y_float)

    checked_res = int(classification.checked.sum())
    return SlotResult(
        checked=checked_res * ANTENNAS,
        stale=(classification.checked.size - checked_res) * ANTENNAS,
        stale_beam_high=int(classification.beam_high.sum()) * ANTENNAS,
        sums=sums,
        counts=counts,
        largest_difference=difference,
        saturated=int((recomputation.saturated & classification.checked[:, np.newaxis]).sum()),
    )


# SLOT REPORT

def report_beats(slot_count, partial, overrun, result):
    require_unsigned(result.checked, 32, "checked REs")
    require_unsigned(result.stale, 32, "stale REs")
    require_unsigned(result.stale_beam_high, 32, "stale REs of high beam IDs")
    if not 0 <= slot_count < SLOT_COUNTS:
        raise ValueError(f"slot count {slot_count} out of range")

    first = PACKET_SLOT_REPORT << 56
    first |= slot_count << 43
    first |= int(partial) << 42
    first |= int(overrun) << 41
    first |= result.checked
    second = (result.stale << 32) | result.stale_beam_high
    beats = [first, second]
    for total, count in zip(result.sums, result.counts):
        beats.append((total << 24) | count)
    return beats


# CASE FILES

def write_memh(path, values, bits, note):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as file:
        file.write(f"// {note}\n")
        for value in values:
            file.write(f"{int(value) & mask:0{digits}x}\n")


def read_memh(path, bits, count):
    digits = (bits + 3) // 4
    values = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) > digits or any(character not in "0123456789abcdefABCDEF" for character in text):
                raise ValueError(f"{path}:{number}: not a {bits}-bit hex value: {line.rstrip()}")
            values.append(int(text, 16))
    if len(values) != count:
        raise ValueError(f"{path}: {len(values)} values, expected {count}")
    return values


def pack_byte_pair(high, low):
    return ((int(high) & 0xFF) << 8) | (int(low) & 0xFF)


def write_case(directory, case, beats, note):
    os.makedirs(directory, exist_ok=True)

    def path(name):
        return os.path.join(directory, name)

    params = [case.slot_count, case.symbol, case.round_shift, case.pairs]
    write_memh(path("params.memh"), params, 32, note)

    sections = [(int(valid) << 16) | int(beam) for valid, beam in zip(case.weights_valid.flat, case.beams.flat)]
    write_memh(path("sections.memh"), sections, 32, note)

    weights = [pack_byte_pair(i, q) for i, q in zip(case.weights_i.flat, case.weights_q.flat)]
    write_memh(path("weights.memh"), weights, 16, note)

    exponents = [(int(present) << 4) | int(exponent) for present, exponent in zip(case.current.flat, case.exponents.flat)]
    write_memh(path("exponents.memh"), exponents, 8, note)

    grid = [pack_byte_pair(i, q) for i, q in zip(case.grid_i.flat, case.grid_q.flat)]
    write_memh(path("grid.memh"), grid, 16, note)

    taps = [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(case.taps_i.flat, case.taps_q.flat)]
    write_memh(path("taps.memh"), taps, 32, note)

    write_memh(path("expected.memh"), beats, 64, note)


def load_case(directory):
    def read(name, bits, count):
        return np.array(read_memh(os.path.join(directory, name), bits, count), dtype=np.int64)

    def high_byte(values):
        return np.array([to_signed(value >> 8, 8) for value in values], dtype=np.int64)

    def low_byte(values):
        return np.array([to_signed(value, 8) for value in values], dtype=np.int64)

    slot_count, symbol, shift, pairs = (int(value) for value in read("params.memh", 32, 4))
    sections = read("sections.memh", 32, LAYERS * BUNDLES).reshape(LAYERS, BUNDLES)
    weights = read("weights.memh", 16, LAYERS * BUNDLES * ANTENNAS).reshape(LAYERS, BUNDLES, ANTENNAS)
    exponents = read("exponents.memh", 8, LAYERS * PRBS).reshape(LAYERS, PRBS)
    grid = read("grid.memh", 16, LAYERS * PRBS * RES_PER_PRB).reshape(LAYERS, PRBS, RES_PER_PRB)
    taps = read("taps.memh", 32, ANTENNAS * 2 * pairs).reshape(ANTENNAS, 2 * pairs)
    beats = [int(value) for value in read_memh(os.path.join(directory, "expected.memh"), 64, REPORT_BEATS)]

    case = Case(
        slot_count=slot_count,
        symbol=symbol,
        round_shift=shift,
        pairs=pairs,
        weights_valid=(sections >> 16) & 1 == 1,
        beams=sections & ((1 << BEAM_BITS) - 1),
        weights_i=high_byte(weights.flat).reshape(weights.shape),
        weights_q=low_byte(weights.flat).reshape(weights.shape),
        current=(exponents >> 4) & 1 == 1,
        exponents=exponents & 0xF,
        grid_i=high_byte(grid.flat).reshape(grid.shape),
        grid_q=low_byte(grid.flat).reshape(grid.shape),
        taps_i=np.array([to_signed(value, 16) for value in taps.flat], dtype=np.int64).reshape(taps.shape),
        taps_q=np.array([to_signed(value >> 16, 16) for value in taps.flat], dtype=np.int64).reshape(taps.shape),
    )
    return case, beats
