#!/usr/bin/env python3
# ============================================================================
# pme_model.py  Bit-exact reference model of SINGARAJA-PME
# ============================================================================

import argparse
import dataclasses
import math
import pathlib
import sys

# ============================================================================
# Grid and number formats
# ============================================================================

POINTS      = 16
GRID_POINTS = POINTS ** 3
BANKS       = 8
BANK_WORDS  = 256
BEATS       = 1024

TABLE_WORDS    = 243
INFLUENCE_BITS = 18
INFLUENCE_MASK = (1 << INFLUENCE_BITS) - 1

STORED_MIN     = -(1 << 15)
STORED_MAX     = (1 << 15) - 1
MULTIPLIER_MIN = -(1 << 16)
MULTIPLIER_MAX = (1 << 16) - 1

# Bounds of the shift rule
SHIFTED_LIMIT    = 1 << 14
STORED_LIMIT     = 23177
DIFFERENCE_LIMIT = 46354

EXPONENT_MIN = -10
EXPONENT_MAX = 31

# ============================================================================
# Twiddles W^e, e = 0 to 7
# ============================================================================

TWIDDLE_REAL = (32768, 30274, 23170, 12540, 0, -12540, -23170, -30274)
TWIDDLE_IMAG = (0, -12540, -23170, -30274, -32768, -30274, -23170, -12540)

# ============================================================================
# Passes
# ============================================================================

# number, axis, forward stages, inverse stages
PASSES = (
    (1, "x", True,  False),
    (2, "y", True,  False),
    (3, "z", True,  True),
    (4, "y", False, True),
    (5, "x", False, True),
)

AXIS_STRIDE = {"x": 1, "y": POINTS, "z": POINTS * POINTS}


class ModelError(Exception):
    pass


# ============================================================================
# Rounding and formats
# ============================================================================

def rne(value, bits):
    if bits == 0:
        return value

    quotient, remainder = divmod(value, 1 << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bitrev4(index):
    return int(f"{index:04b}"[::-1], 2)


def fold(frequency):
    return min(frequency, POINTS - frequency)


def point_index(x, y, z):
    return x + POINTS * y + POINTS * POINTS * z


def influence_value(table, fx, fy, fz):
    word = table[27 * fx + 3 * fy + fz // 3]
    return (word >> (INFLUENCE_BITS * (fz % 3))) & INFLUENCE_MASK


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def twiddle_exponent(span, j):
    return (j % span) * (8 // span)


# ============================================================================
# Line stages, shared by the integer and the exact arithmetic
# ============================================================================

def forward_stages(line, arithmetic, gains=None):
    for stage in range(1, 5):
        span = POINTS >> stage

        for j in range(POINTS):
            if j & span:
                continue

            a = line[j]
            b = line[j + span]
            if stage == 4 and gains is not None:
                line[j], line[j + span] = arithmetic.dif_influence(a, b, gains[j])
            else:
                line[j], line[j + span] = arithmetic.dif(a, b, twiddle_exponent(span, j))


def inverse_stages(line, arithmetic, gains=None):
    for stage in range(1, 5):
        span = 1 << (stage - 1)

        for j in range(POINTS):
            if j & span:
                continue

            a = line[j]
            b = line[j + span]
            if stage == 1 and gains is not None:
                line[j], line[j + span] = arithmetic.dit_influence(a, b, gains[j])
            else:
                line[j], line[j + span] = arithmetic.dit(a, b, twiddle_exponent(span, j))


def line_starts(axis):
    others = [name for name in "xyz" if name != axis]
    for outer in range(POINTS):
        for inner in range(POINTS):
            position = {axis: 0, others[0]: inner, others[1]: outer}
            yield position, point_index(position["x"], position["y"], position["z"])


def z_line_gains(table, x, y):
    fx = fold(bitrev4(x))
    fy = fold(bitrev4(y))
    first = [0] * POINTS
    second = [0] * POINTS
    for j in range(0, POINTS, 2):
        first[j] = influence_value(table, fx, fy, fold(bitrev4(j)))
        second[j] = influence_value(table, fx, fy, fold(bitrev4(j + 1)))
    return first, second


def run_passes(grid, table, arithmetic):
    for number, axis, forward, inverse in PASSES:
        arithmetic.begin_pass(number, grid)
        stride = AXIS_STRIDE[axis]

        for position, start in line_starts(axis):
            indices = [start + stride * n for n in range(POINTS)]
            line = [grid[index] for index in indices]

            first = second = None
            if axis == "z":
                first, second = z_line_gains(table, position["x"], position["y"])

            line = [arithmetic.enter(point) for point in line]
            if forward:
                forward_stages(line, arithmetic, first)
            if inverse:
                inverse_stages(line, arithmetic, second)

            for index, point in zip(indices, line):
                grid[index] = point

        arithmetic.end_pass(grid)


# ============================================================================
# Integer arithmetic of the block
# ============================================================================

@dataclasses.dataclass
class PassRecord:
    number: int
    peak: int
    shift: int
    total: int
    max_difference: int = 0
    max_sum: int = 0
    max_multiplier: int = 0
    max_stored: int = 0
    multiplier_energy: int = 0
    multiplier_count: int = 0
    forms_difference: bool = False


def peak_of(grid):
    peak = 0
    for real, imag in grid:
        peak = max(peak, abs(real), abs(imag))
    return peak


class FixedPointArithmetic:
    def __init__(self):
        self.records = []
        self.total = 0
        self.shift = 0
        self.images = []

    # ------------------------------------------------------------------------
    # Pass boundaries
    # ------------------------------------------------------------------------

    def begin_pass(self, number, grid):
        peak = peak_of(grid)
        shift = min(14 - peak.bit_length(), 31 - self.total)
        self.total += shift
        self.shift = shift
        self.record = PassRecord(number, peak, shift, self.total)
        self.records.append(self.record)

    def end_pass(self, grid):
        self.images.append(list(grid))

    def enter(self, point):
        shifted = tuple(self.scale(part) for part in point)
        for part in shifted:
            if abs(part) > SHIFTED_LIMIT:
                raise ModelError(f"pass {self.record.number}: shifted value {part} above 2^14")
        return shifted

    def scale(self, value):
        if self.shift >= 0:
            return value << self.shift
        return rne(value, -self.shift)

    # ------------------------------------------------------------------------
    # Range checks and statistics
    # ------------------------------------------------------------------------

    def check_sum(self, real, imag, kind):
        for part in (real, imag):
            if not MULTIPLIER_MIN <= part <= MULTIPLIER_MAX:
                raise ModelError(f"pass {self.record.number}: {kind} {part} outside 17 bits")
            if abs(part) >= DIFFERENCE_LIMIT:
                raise ModelError(f"pass {self.record.number}: {kind} {part} not below {DIFFERENCE_LIMIT}")

        magnitude = max(abs(real), abs(imag))
        if kind == "a-b":
            self.record.max_difference = max(self.record.max_difference, magnitude)
            self.record.forms_difference = True
        else:
            self.record.max_sum = max(self.record.max_sum, magnitude)

    def check_multiplier(self, real, imag):
        for part in (real, imag):
            if not MULTIPLIER_MIN <= part <= MULTIPLIER_MAX:
                raise ModelError(f"pass {self.record.number}: multiplier input {part} outside 17 bits")
        self.record.max_multiplier = max(self.record.max_multiplier, abs(real), abs(imag))
        self.record.multiplier_energy += real * real + imag * imag
        self.record.multiplier_count += 1

    def store(self, real, imag):
        for part in (real, imag):
            if not STORED_MIN <= part <= STORED_MAX:
                raise ModelError(f"pass {self.record.number}: result {part} outside 16 bits")
            if abs(part) >= STORED_LIMIT:
                raise ModelError(f"pass {self.record.number}: result {part} not below {STORED_LIMIT}")
        self.record.max_stored = max(self.record.max_stored, abs(real), abs(imag))
        return (real, imag)

    # ------------------------------------------------------------------------
    # Butterflies
    # ------------------------------------------------------------------------

    def dif(self, a, b, exponent):
        sum_real = a[0] + b[0]
        sum_imag = a[1] + b[1]
        difference_real = a[0] - b[0]
        difference_imag = a[1] - b[1]
        self.check_sum(sum_real, sum_imag, "a+b")
        self.check_sum(difference_real, difference_imag, "a-b")
        self.check_multiplier(difference_real, difference_imag)

        twiddle_real = TWIDDLE_REAL[exponent]
        twiddle_imag = TWIDDLE_IMAG[exponent]
        product_real = difference_real * twiddle_real - difference_imag * twiddle_imag
        product_imag = difference_real * twiddle_imag + difference_imag * twiddle_real

        first = self.store(rne(sum_real, 1), rne(sum_imag, 1))
        second = self.store(rne(product_real, 16), rne(product_imag, 16))
        return first, second

    def dif_influence(self, a, b, gain):
        sum_real = a[0] + b[0]
        sum_imag = a[1] + b[1]
        difference_real = a[0] - b[0]
        difference_imag = a[1] - b[1]
        self.check_sum(sum_real, sum_imag, "a+b")
        self.check_sum(difference_real, difference_imag, "a-b")
        self.check_multiplier(sum_real, sum_imag)

        first = self.store(rne(sum_real * gain, 19), rne(sum_imag * gain, 19))
        second = self.store(rne(difference_real, 1), rne(difference_imag, 1))
        return first, second

    def dit(self, a, b, exponent):
        self.check_multiplier(b[0], b[1])

        twiddle_real = TWIDDLE_REAL[exponent]
        twiddle_imag = -TWIDDLE_IMAG[exponent]
        product_real = b[0] * twiddle_real - b[1] * twiddle_imag
        product_imag = b[0] * twiddle_imag + b[1] * twiddle_real

        first = self.store(rne((a[0] << 15) + product_real, 16), rne((a[1] << 15) + product_imag, 16))
        second = self.store(rne((a[0] << 15) - product_real, 16), rne((a[1] << 15) - product_imag, 16))
        return first, second

    def dit_influence(self, a, b, gain):
        self.check_multiplier(b[0], b[1])

        product_real = b[0] * gain
        product_imag = b[1] * gain

        first = self.store(rne((a[0] << 18) + product_real, 19), rne((a[1] << 18) + product_imag, 19))
        second = self.store(rne((a[0] << 18) - product_real, 19), rne((a[1] << 18) - product_imag, 19))
        return first, second


# ============================================================================
# Exact complex arithmetic for the sequencing checks
# ============================================================================

class ExactArithmetic:
    def __init__(self):
        self.twiddles = [complex(math.cos(2 * math.pi * e / POINTS), -math.sin(2 * math.pi * e / POINTS))
                         for e in range(8)]

    def begin_pass(self, number, grid):
        pass

    def end_pass(self, grid):
        pass

    def enter(self, point):
        return point

    def dif(self, a, b, exponent):
        return (a + b) / 2, (a - b) * self.twiddles[exponent] / 2

    def dif_influence(self, a, b, gain):
        return (a + b) * gain / 2 ** (INFLUENCE_BITS + 1), (a - b) / 2

    def dit(self, a, b, exponent):
        product = b * self.twiddles[exponent].conjugate()
        return (a + product) / 2, (a - product) / 2

    def dit_influence(self, a, b, gain):
        product = b * gain / 2 ** INFLUENCE_BITS
        return (a + product) / 2, (a - product) / 2


# ============================================================================
# Block function
# ============================================================================

@dataclasses.dataclass
class Result:
    output: list
    exponent: int
    records: list
    load_image: list
    pass_images: list


def convolve(charges, table):
    if len(charges) != GRID_POINTS:
        raise ModelError(f"grid holds {len(charges)} charges, expected {GRID_POINTS}")
    if len(table) != TABLE_WORDS:
        raise ModelError(f"table holds {len(table)} words, expected {TABLE_WORDS}")
    for charge in charges:
        if not STORED_MIN <= charge <= STORED_MAX:
            raise ModelError(f"charge {charge} outside 16 bits")

    grid = [(charge, 0) for charge in charges]
    load_image = list(grid)

    arithmetic = FixedPointArithmetic()
    run_passes(grid, table, arithmetic)

    exponent = arithmetic.total
    if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
        raise ModelError(f"exponent {exponent} outside {EXPONENT_MIN} to {EXPONENT_MAX}")

    output = [real for real, _ in grid]
    return Result(output, exponent, arithmetic.records, load_image, arithmetic.images)


def convolve_exact(charges, table):
    grid = [complex(charge) for charge in charges]
    run_passes(grid, table, ExactArithmetic())
    return grid


# ============================================================================
# Port and bank formats
# ============================================================================

def beat_points(beat):
    y = (beat // 4) % POINTS
    z = beat // 64
    return [point_index(4 * (beat % 4) + m, y, z) for m in range(4)]


def pack_beats(values):
    beats = []
    for beat in range(BEATS):
        word = 0
        for m, index in enumerate(beat_points(beat)):
            word |= to_unsigned(values[index], 16) << (16 * m)
        beats.append(word)
    return beats


def unpack_beats(beats):
    if len(beats) != BEATS:
        raise ModelError(f"{len(beats)} beats, expected {BEATS}")
    values = [0] * GRID_POINTS
    for beat, word in enumerate(beats):
        for m, index in enumerate(beat_points(beat)):
            values[index] = to_signed(word >> (16 * m), 16)
    return values


def pack_point(point):
    return to_unsigned(point[0], 16) | to_unsigned(point[1], 16) << 16


def bank_image(grid):
    words = [0] * (BANKS * BANK_WORDS)
    for z in range(POINTS):
        for y in range(POINTS):
            for u in range(8):
                bank = (u + y + z) % BANKS
                address = POINTS * y + z
                lower = grid[point_index(2 * u, y, z)]
                upper = grid[point_index(2 * u + 1, y, z)]
                words[BANK_WORDS * bank + address] = pack_point(lower) | pack_point(upper) << 32
    return words


def read_hex(path, count):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    if len(values) != count:
        raise ModelError(f"{path}: {len(values)} values, expected {count}")
    return values


# ============================================================================
# Roundoff noise against the exact result
# ============================================================================

ROUNDING_VARIANCE = 1 / 8

# The largest of 4,096 Gaussian errors lies near 3.6 sigma. The margin up to
# 6 sigma covers roundings that are correlated through structured data.
TAIL_FACTOR = 6


def twiddle_errors(exponents):
    growth = 1.0
    error = 0.0
    for e in exponents:
        exact = complex(math.cos(2 * math.pi * e / POINTS), -math.sin(2 * math.pi * e / POINTS)) * 32768
        quantized = complex(TWIDDLE_REAL[e], TWIDDLE_IMAG[e])
        growth = max(growth, abs(quantized) / 32768)
        error = max(error, abs(quantized - exact))
    return growth, error


def stage_exponents(span):
    return {twiddle_exponent(span, j) for j in range(POINTS) if not j & span}


def noise_deviation(result):
    # Every rounding is taken as an independent error of variance at most
    # 1/8 LSB^2, the value for a halving with a random low bit. A halving
    # stage passes half the variance of its inputs and a shift scales it by
    # 4^s. Twiddle quantization is added as noise on the RMS multiplier input.
    variance = 0.0
    for record, (_, _, forward, inverse) in zip(result.records, PASSES):
        variance *= 4.0 ** record.shift
        if record.shift < 0:
            variance += ROUNDING_VARIANCE

        operand = 0.0
        if record.multiplier_count:
            operand = math.sqrt(record.multiplier_energy / record.multiplier_count)

        spans = []
        if forward:
            spans += [POINTS >> stage for stage in range(1, 5)]
        if inverse:
            spans += [1 << (stage - 1) for stage in range(1, 5)]

        for span in spans:
            growth, twiddle_error = twiddle_errors(stage_exponents(span))
            variance = variance * growth ** 2 / 2 + ROUNDING_VARIANCE + (operand * twiddle_error / 65536) ** 2
    return math.sqrt(variance)


# ============================================================================
# Self-test
# ============================================================================

CASE_NAMES = ("random", "fullscale", "headroom", "impulse", "sparse", "small", "zero")

SEQUENCE_TOLERANCE = 1e-9


def import_numpy():
    try:
        import numpy
    except ImportError as error:
        raise ModelError("numpy is needed for the floating-point checks") from error
    return numpy


def influence_array(numpy, table):
    gains = numpy.zeros((POINTS, POINTS, POINTS))
    for kx in range(POINTS):
        for ky in range(POINTS):
            for kz in range(POINTS):
                gains[kx, ky, kz] = influence_value(table, fold(kx), fold(ky), fold(kz)) / 2 ** INFLUENCE_BITS
    return gains


def model_array(numpy, values):
    grid = numpy.zeros((POINTS, POINTS, POINTS))
    for index, value in enumerate(values):
        grid[index % POINTS, (index // POINTS) % POINTS, index // (POINTS * POINTS)] = value
    return grid


def exact_potential(numpy, charges, table):
    spectrum = numpy.fft.fftn(model_array(numpy, charges))
    return numpy.fft.ifftn(influence_array(numpy, table) * spectrum).real


def check_rounding():
    expected = {(3, 1): 2, (5, 1): 2, (-3, 1): -2, (-5, 1): -2, (7, 2): 2,
                (6, 2): 2, (10, 2): 2, (-6, 2): -2, (-7, 2): -2, (11, 2): 3}
    for (value, bits), quotient in expected.items():
        if rne(value, bits) != quotient:
            raise ModelError(f"rne({value}, {bits}) = {rne(value, bits)}, expected {quotient}")
    print(f"PASS rounding: {len(expected)} values of rne")


def check_twiddles():
    for e in range(8):
        exact = complex(math.cos(2 * math.pi * e / POINTS), -math.sin(2 * math.pi * e / POINTS)) * 32768
        if abs(TWIDDLE_REAL[e] - exact.real) > 0.5 or abs(TWIDDLE_IMAG[e] - exact.imag) > 0.5:
            raise ModelError(f"twiddle {e} is ({TWIDDLE_REAL[e]}, {TWIDDLE_IMAG[e]}), exact {exact:.3f}")
    print("PASS twiddles: every entry within 0.5 of 32768 W^e")


def check_sequencing(numpy):
    generator = numpy.random.default_rng(7)
    order = [bitrev4(n) for n in range(POINTS)]
    arithmetic = ExactArithmetic()
    worst = 0.0

    for _ in range(20):
        samples = generator.normal(size=POINTS) + 1j * generator.normal(size=POINTS)
        gains = generator.integers(0, 1 << INFLUENCE_BITS, size=POINTS)

        # Forward stages give the DFT over 16 in digit-reversed order
        line = list(samples)
        forward_stages(line, arithmetic)
        expected = numpy.fft.fft(samples)[order] / POINTS
        worst = max(worst, numpy.max(numpy.abs(numpy.array(line) - expected)))

        # Inverse stages take digit-reversed order back to natural order
        spectrum = numpy.fft.fft(samples)
        line = list(spectrum[order])
        inverse_stages(line, arithmetic)
        worst = max(worst, numpy.max(numpy.abs(numpy.array(line) - numpy.fft.ifft(spectrum))))

        # Z line with both influence stages
        first = [0] * POINTS
        second = [0] * POINTS
        for j in range(0, POINTS, 2):
            first[j] = int(gains[bitrev4(j)])
            second[j] = int(gains[bitrev4(j + 1)])
        line = list(samples)
        forward_stages(line, arithmetic, first)
        inverse_stages(line, arithmetic, second)
        expected = numpy.fft.ifft(gains / 2 ** INFLUENCE_BITS * numpy.fft.fft(samples)) / POINTS
        worst = max(worst, numpy.max(numpy.abs(numpy.array(line) - expected)))

    if worst > SEQUENCE_TOLERANCE:
        raise ModelError(f"stage sequence differs from numpy.fft by {worst:.3e}")
    print(f"PASS sequencing: DIF, DIT and Z line against numpy.fft, worst {worst:.2e}")


def check_exact_grid(numpy, charges, table, potential, name):
    grid = convolve_exact(charges, table)

    # Without shifts the block returns phi / 4096
    result = model_array(numpy, [point.real * GRID_POINTS for point in grid])
    imag = max(abs(point.imag) for point in grid) * GRID_POINTS
    scale = max(numpy.max(numpy.abs(potential)), 1.0)
    error = max(numpy.max(numpy.abs(result - potential)), imag) / scale
    if error > SEQUENCE_TOLERANCE:
        raise ModelError(f"{name}: exact five-pass grid differs from numpy by {error:.3e}")
    return error


def check_case(numpy, folder):
    name = folder.name
    charges = unpack_beats(read_hex(folder / "grid_in.hex", BEATS))
    table = read_hex(folder / "table.hex", TABLE_WORDS)
    result = convolve(charges, table)

    expected = unpack_beats(read_hex(folder / "grid_out.hex", BEATS))
    exponent = to_signed(read_hex(folder / "exponent.hex", 1)[0], 6)
    if expected != result.output or exponent != result.exponent:
        raise ModelError(f"{name}: stored vectors differ from the model")

    potential = exact_potential(numpy, charges, table)
    exact_error = check_exact_grid(numpy, charges, table, potential, name)

    output = model_array(numpy, result.output) * 2.0 ** (12 - result.exponent)
    error = numpy.max(numpy.abs(output - potential))
    deviation = noise_deviation(result) * 2.0 ** (12 - result.exponent)
    bound = TAIL_FACTOR * deviation
    peak = numpy.max(numpy.abs(potential))

    if peak > 0:
        passed = error <= bound
        relative = f"relative error {error / peak:.2e}, bound {bound / peak:.2e}, {error / deviation:.2f} sigma"
    else:
        passed = error == 0
        relative = f"potential zero, error {error:.2e}"

    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} case {name:9s} E {result.exponent:3d}  {relative}  (exact passes {exact_error:.1e})")
    return passed


def selftest(cases_folder):
    numpy = import_numpy()
    check_rounding()
    check_twiddles()
    check_sequencing(numpy)

    passed = True
    for name in CASE_NAMES:
        folder = cases_folder / name
        if not folder.is_dir():
            raise ModelError(f"case {name} missing under {cases_folder}")
        passed &= check_case(numpy, folder)
    return passed


def main():
    parser = argparse.ArgumentParser(description="SINGARAJA-PME reference model")
    parser.add_argument("--selftest", action="store_true", help="run the sequencing and floating-point checks")
    parser.add_argument("--cases", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    if not arguments.selftest:
        parser.error("nothing to do; the model is used through make_cases.py or --selftest")

    try:
        passed = selftest(arguments.cases)
    except ModelError as error:
        print(f"FAIL {error}")
        return 1

    print("PASS selftest" if passed else "FAIL selftest")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
