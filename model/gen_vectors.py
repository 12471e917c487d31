import argparse
import random
import sys
from pathlib import Path

from float_add import BF16, FP32, element_sum

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = {
    False: ROOT / "tests" / "cases" / "fp_vectors.hex",
    True: ROOT / "tests" / "cases" / "fp_vectors_qnan.hex",
}
DIRECTED_OUTPUT = ROOT / "tests" / "cases" / "fp_vectors_qnan_directed.hex"
SEED = 7


# OPERAND BUILDERS

def encode(fmt, sign, exponent, fraction):
    return (sign << (fmt.width - 1)) | (exponent << fmt.fraction_bits) | fraction


def negate(fmt, bits):
    return bits ^ fmt.sign_bit


def one(fmt):
    return encode(fmt, 0, 127, 0)


def power(fmt, exponent, sign=0):
    return encode(fmt, sign, 127 + exponent, 0)


def nan(fmt, payload, sign=0, quiet=False):
    fraction = payload & fmt.fraction_mask & ~fmt.quiet_bit
    if quiet:
        fraction |= fmt.quiet_bit
    return encode(fmt, sign, fmt.exponent_max, fraction or 1)


# CASES

def cases(fmt, rng):
    """Yield (label, child0, child1, host) for one format."""
    fb = fmt.fraction_bits
    pos_zero, neg_zero = 0, fmt.sign_bit
    inf, ninf = fmt.infinity, negate(fmt, fmt.infinity)
    big, nbig = fmt.max_finite, negate(fmt, fmt.max_finite)
    min_sub, max_sub = 1, fmt.fraction_mask
    min_normal = 1 << fb
    x = encode(fmt, 0, 130, rng.getrandbits(fb) | 1)
    y = encode(fmt, 0, 128, rng.getrandbits(fb))

    # signed zeros
    for signs in range(8):
        operands = [neg_zero if signs >> i & 1 else pos_zero for i in range(3)]
        yield ("zero signs", *operands)
    yield ("zero plus value", pos_zero, neg_zero, one(fmt))
    yield ("value plus negative zero", negate(fmt, one(fmt)), neg_zero, neg_zero)

    # subnormals
    yield ("subnormal min", min_sub, min_sub, pos_zero)
    yield ("subnormal to normal", max_sub, min_sub, pos_zero)
    yield ("subnormal max doubled", max_sub, max_sub, pos_zero)
    yield ("normal to subnormal", min_normal, negate(fmt, min_sub), pos_zero)
    yield ("subnormal negative", negate(fmt, max_sub), min_sub, negate(fmt, min_sub))
    yield ("subnormal cancel", max_sub, negate(fmt, max_sub), min_sub)
    yield ("subnormal plus normal", min_sub, one(fmt), pos_zero)
    yield ("normal difference subnormal", min_normal | 5, negate(fmt, min_normal), max_sub)
    for _ in range(8):
        yield ("subnormal random", rng.randrange(1, max_sub + 1) | rng.getrandbits(1) << (fmt.width - 1),
               rng.randrange(1, max_sub + 1) | rng.getrandbits(1) << (fmt.width - 1),
               rng.randrange(1, 2 * min_normal) | rng.getrandbits(1) << (fmt.width - 1))

    # overflow boundary
    half_ulp_of_big = encode(fmt, 0, fmt.exponent_max - 1 - fb - 1, 0)
    below_half_ulp = encode(fmt, 0, fmt.exponent_max - 1 - fb - 2, fmt.fraction_mask)
    yield ("overflow max doubled", big, big, pos_zero)
    yield ("overflow negative", nbig, nbig, pos_zero)
    yield ("overflow tie rounds up", big, half_ulp_of_big, pos_zero)
    yield ("overflow below tie", big, below_half_ulp, pos_zero)
    yield ("overflow in host add", big, pos_zero, big)
    yield ("overflow not recovered", big, big, nbig)
    yield ("near overflow cancel", big, nbig, big)
    yield ("near overflow host tie", big, pos_zero, half_ulp_of_big)
    yield ("overflow then infinity", big, big, ninf)

    # infinities
    yield ("infinity child0", inf, one(fmt), one(fmt))
    yield ("infinity negative child0", ninf, one(fmt), big)
    yield ("infinity child1", x, inf, nbig)
    yield ("infinity host", x, y, ninf)
    yield ("infinity same sign", inf, inf, inf)
    yield ("infinity negative same sign", ninf, ninf, ninf)
    yield ("infinity difference children", inf, ninf, one(fmt))
    yield ("infinity difference host", inf, one(fmt), ninf)
    yield ("infinity difference after sum", inf, inf, ninf)
    yield ("infinity difference negative first", ninf, inf, pos_zero)

    # NaN payloads
    payload = rng.getrandbits(fb - 1) | 1
    for position in range(3):
        operands = [x, y, one(fmt)]
        operands[position] = nan(fmt, payload + position)
        yield (f"signalling nan operand {position}", *operands)
        operands[position] = nan(fmt, payload + position, sign=1, quiet=True)
        yield (f"quiet negative nan operand {position}", *operands)
    yield ("nan in child0 and child1", nan(fmt, 3), nan(fmt, 5, sign=1), one(fmt))
    yield ("nan in child1 and host", x, nan(fmt, 9, quiet=True), nan(fmt, 6))
    yield ("nan in child0 and host", nan(fmt, 12, sign=1), x, nan(fmt, 6, quiet=True))
    yield ("nan in every operand", nan(fmt, 2), nan(fmt, 4), nan(fmt, 8))
    yield ("nan with infinity", inf, nan(fmt, 10), ninf)
    yield ("nan host after infinity difference", inf, ninf, nan(fmt, 11))
    yield ("nan host after overflow", big, big, nan(fmt, 13, sign=1))
    yield ("nan minimal payload", nan(fmt, 0), pos_zero, neg_zero)
    yield ("nan canonical", fmt.canonical_nan, one(fmt), one(fmt))

    # exact cancellation
    yield ("cancel children", x, negate(fmt, x), pos_zero)
    yield ("cancel children negative zero host", x, negate(fmt, x), neg_zero)
    yield ("cancel children to host", negate(fmt, x), x, y)
    yield ("cancel with host", x, y, negate(fmt, element_sum(fmt, x, y, pos_zero)))
    yield ("cancel large", big, nbig, neg_zero)
    yield ("cancel subnormal", min_sub, negate(fmt, min_sub), neg_zero)

    # ties to even
    tie = power(fmt, -fb - 1)
    yield ("tie down to even", one(fmt), tie, pos_zero)
    yield ("tie up to even", one(fmt) | 1, tie, pos_zero)
    yield ("tie negative down", negate(fmt, one(fmt)), negate(fmt, tie), pos_zero)
    yield ("tie negative up", negate(fmt, one(fmt) | 1), negate(fmt, tie), pos_zero)
    yield ("tie in host add", one(fmt), pos_zero, tie)
    yield ("tie twice", one(fmt), tie, tie)
    yield ("tie broken by sticky", one(fmt), tie | 1, pos_zero)
    yield ("tie below half", one(fmt), encode(fmt, 0, 127 - fb - 2, fmt.fraction_mask), pos_zero)
    yield ("tie in subtraction", power(fmt, 1), negate(fmt, power(fmt, -fb - 1)), pos_zero)
    yield ("tie carry to next binade", encode(fmt, 0, 127, fmt.fraction_mask), tie, pos_zero)
    yield ("tie order sensitive", tie, tie, one(fmt))

    # order of the two additions
    yield ("order big first", big, nbig, one(fmt))
    yield ("order small first", one(fmt), big, nbig)
    yield ("order absorption", power(fmt, fb + 2), one(fmt), negate(fmt, power(fmt, fb + 2)))

    # random near operands
    for _ in range(60):
        exponents = [rng.randint(120, 134) for _ in range(3)]
        operands = [encode(fmt, rng.getrandbits(1), e, rng.getrandbits(fb)) for e in exponents]
        yield ("random near", *operands)

    # random encodings
    for _ in range(40):
        yield ("random bits", *(rng.getrandbits(fmt.width) for _ in range(3)))

    # cancellation in the host add
    # The host leaves one to seven units in the last place of the children's sum, or half a unit one binade
    # down, so that the normalizer shifts left by more than the fraction width. Exponents from 21 up put its stop
    # at exponent 1 beside those last bits. Each of the sixteen cases does so and none draws a random number, so
    # every FP32 lane of the vector flits gets one and the cases above keep their lanes.
    fractions = (0, x & fmt.fraction_mask >> 1, y & fmt.fraction_mask >> 1, fmt.fraction_mask - 7)
    for i, exponent in enumerate((21, 22, 23, 24, 25, 26, 27, 28, 21, 29, 64, 127, 127, 150, 200, 254)):
        if i % 5 == 4:
            larger = encode(fmt, 0, exponent, 0)
            smaller = encode(fmt, 0, exponent - 1, fmt.fraction_mask)
        else:
            smaller = encode(fmt, 0, exponent, fractions[i % 4])
            larger = smaller + i % 7 + 1
        children, host = (smaller, larger) if i & 2 else (larger, smaller)
        if i & 1:
            children = negate(fmt, children)
        else:
            host = negate(fmt, host)
        zero = neg_zero if i & 4 else pos_zero
        if i % 3 == 0:
            yield ("cancel to last bits in host add", zero, children, host)
        else:
            yield ("cancel to last bits in host add", children, zero, host)


# DIRECTED NAN CASES
# NaN operands in every position of both formats and both BF16 lanes, beside infinities and plain sums. A
# NaN in these cases carries a payload or a sign, so its quieted copy differs from the canonical NaN.

def nan_cases(fmt):
    """Yield (label, child0, child1, host), each with one NaN operand."""
    payload = 0x12345 if fmt is FP32 else 0x15
    inf, ninf = fmt.infinity, negate(fmt, fmt.infinity)
    big = fmt.max_finite
    plain = [encode(fmt, 0, 127, 0x3 << (fmt.fraction_bits - 2)), power(fmt, 1), power(fmt, -3, sign=1)]
    positions = ("child0", "child1", "host")

    for position, name in enumerate(positions):
        operands = list(plain)
        operands[position] = nan(fmt, payload + position)
        yield (f"signalling nan {name}", *operands)
        operands[position] = nan(fmt, payload + position, sign=1, quiet=True)
        yield (f"quiet negative nan {name}", *operands)
    yield ("nan with infinity children", inf, nan(fmt, payload + 3, quiet=True), ninf)
    yield ("nan child0 with infinity host", nan(fmt, payload + 4), one(fmt), ninf)
    yield ("nan host after infinity difference", inf, ninf, nan(fmt, payload + 5))
    yield ("nan host after overflow", big, big, nan(fmt, payload + 6, sign=1))
    yield ("negative canonical nan child1", one(fmt), negate(fmt, fmt.canonical_nan), one(fmt))


def infinity_cases(fmt):
    """Yield infinity differences with no NaN operand, which give the canonical NaN in both revisions."""
    inf, ninf = fmt.infinity, negate(fmt, fmt.infinity)
    yield ("infinity minus infinity children", inf, ninf, one(fmt))
    yield ("infinity minus infinity host", ninf, one(fmt), inf)
    yield ("infinity minus infinity after overflow", fmt.max_finite, fmt.max_finite, ninf)


def plain_case(fmt, start):
    values = [encode(fmt, step & 1, 126 + step % 5, (0x5A5A5A5A >> step) & fmt.fraction_mask)
              for step in range(start, start + 3)]
    return ("sum", *values)


def directed_lines(canonical_nan):
    lines = []
    fp32 = list(nan_cases(FP32)) + list(infinity_cases(FP32)) + [plain_case(FP32, 0)]
    for label, a, b, c in fp32:
        lines.append((0, a, b, c, element_sum(FP32, a, b, c, canonical_nan), f"fp32 {label}"))

    # A NaN in each BF16 lane beside a plain sum in the other, then NaNs and infinity differences side by side.
    special = list(nan_cases(BF16))
    infinities = list(infinity_cases(BF16))
    pairs = []
    for index, case in enumerate(special):
        pairs.append((case, plain_case(BF16, index)))
        pairs.append((plain_case(BF16, index + 1), case))
    for index, case in enumerate(infinities):
        pairs.append((special[index], case))
        pairs.append((case, special[-1 - index]))
    pairs.append((special[0], special[5]))
    pairs.append((infinities[0], plain_case(BF16, 2)))
    for low, high in pairs:
        fields = [low[i] | high[i] << 16 for i in range(1, 4)]
        results = [element_sum(BF16, *case[1:], canonical_nan) for case in (low, high)]
        fields.append(results[0] | results[1] << 16)
        lines.append((1, *fields, f"bf16 {low[0]} | {high[0]}"))
    return lines


# FILE

def vector_lines(canonical_nan):
    rng = random.Random(SEED)
    lines = []

    for label, a, b, c in cases(FP32, rng):
        result = element_sum(FP32, a, b, c, canonical_nan)
        lines.append((0, a, b, c, result, f"fp32 {label}"))

    # Two BF16 cases share a line, one in each half of every field.
    bf16 = list(cases(BF16, rng))
    if len(bf16) % 2:
        bf16.append(("zero signs", 0, 0, 0))
    for low, high in zip(bf16[0::2], bf16[1::2]):
        fields = []
        for i in range(1, 4):
            fields.append(low[i] | high[i] << 16)
        results = [element_sum(BF16, *case[1:], canonical_nan) for case in (low, high)]
        fields.append(results[0] | results[1] << 16)
        lines.append((1, *fields, f"bf16 {low[0]} | {high[0]}"))
    return lines


def render(lines, canonical_nan, directed=False):
    option = (" --canonical-nan" if canonical_nan else "") + (" --directed" if directed else "")
    text = [
        f"// Generated by python3 model/gen_vectors.py{option}. Do not edit.",
        f"// {len(lines)} cases, one 160-bit word each: format, child0, child1, host, expected.",
    ]
    for fmt_code, a, b, c, result, comment in lines:
        text.append(f"{fmt_code:08x}_{a:08x}_{b:08x}_{c:08x}_{result:08x} // {comment}")
    return "\n".join(text) + "\n"


def parse(path):
    """Read a vector file back as (line number, format, child0, child1, host, expected)."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        body = line.split("//", 1)[0].strip()
        if not body:
            continue
        words = body.split("_")
        if len(words) != 5 or any(len(word) != 8 for word in words):
            raise ValueError(f"{path}:{number}: not five 32-bit hex fields")
        rows.append((number, *(int(word, 16) for word in words)))
    return rows


def check(path, canonical_nan):
    """Return the mismatches between a vector file and the model."""
    errors = []
    for number, fmt_code, a, b, c, result in parse(path):
        if fmt_code == 0:
            want = element_sum(FP32, a, b, c, canonical_nan)
        elif fmt_code == 1:
            want = 0
            for shift in (0, 16):
                lanes = [(value >> shift) & 0xFFFF for value in (a, b, c)]
                want |= element_sum(BF16, *lanes, canonical_nan) << shift
        else:
            errors.append(f"{path}:{number}: format {fmt_code}")
            continue
        if want != result:
            errors.append(f"{path}:{number}: expected {result:08x}, model gives {want:08x}")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--canonical-nan", action="store_true",
                        help="NaN results are the canonical quiet NaN (qnan revision)")
    parser.add_argument("--directed", action="store_true",
                        help="only the directed NaN and infinity cases of the qnan revision")
    parser.add_argument("--check", metavar="FILE", help="compare a vector file with the model")
    parser.add_argument("--output", metavar="FILE")
    args = parser.parse_args(argv)

    if args.check:
        errors = check(args.check, args.canonical_nan)
        for error in errors:
            print(error)
        print(f"{args.check}: {len(errors)} mismatches")
        return 1 if errors else 0

    if args.directed:
        if not (args.output or args.canonical_nan):
            parser.error("--directed writes tests/cases only with --canonical-nan; give --output otherwise")
        output = Path(args.output) if args.output else DIRECTED_OUTPUT
        lines = directed_lines(args.canonical_nan)
    else:
        output = Path(args.output) if args.output else OUTPUTS[args.canonical_nan]
        lines = vector_lines(args.canonical_nan)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(render(lines, args.canonical_nan, args.directed))
    print(f"{output}: {len(lines)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
