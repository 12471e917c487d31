from dataclasses import dataclass


@dataclass(frozen=True)
class FloatFormat:
    name: str
    exponent_bits: int
    fraction_bits: int

    @property
    def width(self):
        return 1 + self.exponent_bits + self.fraction_bits

    @property
    def mask(self):
        return (1 << self.width) - 1

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)

    @property
    def exponent_max(self):
        return (1 << self.exponent_bits) - 1

    @property
    def fraction_mask(self):
        return (1 << self.fraction_bits) - 1

    @property
    def quiet_bit(self):
        return 1 << (self.fraction_bits - 1)

    @property
    def infinity(self):
        return self.exponent_max << self.fraction_bits

    @property
    def canonical_nan(self):
        return self.infinity | self.quiet_bit

    @property
    def max_finite(self):
        return self.infinity - 1


FP32 = FloatFormat("fp32", 8, 23)
BF16 = FloatFormat("bf16", 8, 7)
FORMATS = (FP32, BF16)


def format_of(code):
    return FORMATS[code]


# CLASSIFICATION

def is_nan(fmt, bits):
    return (bits & ~fmt.sign_bit & fmt.mask) > fmt.infinity


def is_infinity(fmt, bits):
    return (bits & ~fmt.sign_bit & fmt.mask) == fmt.infinity


def is_zero(fmt, bits):
    return (bits & ~fmt.sign_bit & fmt.mask) == 0


def is_subnormal(fmt, bits):
    magnitude = bits & ~fmt.sign_bit & fmt.mask
    return 0 < magnitude <= fmt.fraction_mask


def quiet(fmt, bits):
    return bits | fmt.quiet_bit


# EXACT ARITHMETIC
# Every finite value is an integer multiple of the smallest subnormal, so values are
# held as signed integers in that unit and the sum of two of them is exact.

def to_units(fmt, bits):
    exponent = (bits >> fmt.fraction_bits) & fmt.exponent_max
    fraction = bits & fmt.fraction_mask
    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = (fraction | (1 << fmt.fraction_bits)) << (exponent - 1)
    return -magnitude if bits & fmt.sign_bit else magnitude


def round_units(fmt, value):
    """Round a nonzero exact value in units to the nearest even encoding."""
    sign = fmt.sign_bit if value < 0 else 0
    magnitude = abs(value)
    precision = fmt.fraction_bits + 1
    shift = magnitude.bit_length() - precision

    # below the second binade the encoding equals the magnitude
    if shift <= 0:
        return sign | magnitude

    kept = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= fmt.exponent_max:
        return sign | fmt.infinity
    return sign | (exponent << fmt.fraction_bits) | (kept & fmt.fraction_mask)


def add(fmt, a, b):
    """IEEE 754 addition with round to nearest even and the engine's NaN rules."""
    a &= fmt.mask
    b &= fmt.mask

    # NaN operands
    if is_nan(fmt, a):
        return quiet(fmt, a)
    if is_nan(fmt, b):
        return quiet(fmt, b)

    # infinities
    if is_infinity(fmt, a) and is_infinity(fmt, b):
        if (a ^ b) & fmt.sign_bit:
            return fmt.canonical_nan
        return a
    if is_infinity(fmt, a):
        return a
    if is_infinity(fmt, b):
        return b

    # finite operands
    total = to_units(fmt, a) + to_units(fmt, b)
    if total == 0:
        if a & b & fmt.sign_bit:
            return fmt.sign_bit
        return 0
    return round_units(fmt, total)


def element_sum(fmt, child0, child1, host, canonical_nan=False):
    """One element of (child0 + child1) + host.

    A NaN operand decides the result before any addition, so a host NaN wins over
    the canonical NaN that an infinity difference of the children would give.
    With canonical_nan set, every NaN result is the canonical quiet NaN.
    """
    operands = (child0 & fmt.mask, child1 & fmt.mask, host & fmt.mask)
    for operand in operands:
        if is_nan(fmt, operand):
            return fmt.canonical_nan if canonical_nan else quiet(fmt, operand)
    return add(fmt, add(fmt, operands[0], operands[1]), operands[2])


# FLITS

FLIT_BITS = 512


def elements_per_flit(fmt):
    return FLIT_BITS // fmt.width


def split_flit(fmt, data):
    return [(data >> (fmt.width * i)) & fmt.mask for i in range(elements_per_flit(fmt))]


def join_flit(fmt, elements):
    data = 0
    for i, element in enumerate(elements):
        data |= (element & fmt.mask) << (fmt.width * i)
    return data


def flit_sum(fmt, child0, child1, host, canonical_nan=False):
    lanes = zip(split_flit(fmt, child0), split_flit(fmt, child1), split_flit(fmt, host))
    return join_flit(fmt, [element_sum(fmt, a, b, c, canonical_nan) for a, b, c in lanes])
