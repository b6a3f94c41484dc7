"""Known cases of the product and the sum, and a check of both against exact rational arithmetic."""

import random
import unittest
from fractions import Fraction

from model import fp

NAN = 0x7FC00000
INF = 0x7F800000
NEG_INF = 0xFF800000
ZERO = 0x00000000
NEG_ZERO = 0x80000000
FP32_MAX = 0x7F7FFFFF


def fp32_value(bits):
    """Exact value of a normal FP32 pattern."""
    exponent = bits >> 23 & 0xFF
    assert 0 < exponent < 0xFF
    value = Fraction(0x800000 | bits & 0x7FFFFF, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if bits >> 31 else value


def bf16_value(bits):
    return fp32_value(bits << 16)


def exponent_of(magnitude):
    """Largest e with 2**e <= magnitude."""
    estimate = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** estimate > magnitude:
        estimate -= 1
    while Fraction(2) ** (estimate + 1) <= magnitude:
        estimate += 1
    return estimate


def round_to_fp32(value):
    """Round an exact nonzero sum to FP32 the way the accumulator must."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude < Fraction(2) ** -126:
        return sign << 31
    exponent = exponent_of(magnitude)

    # 24 significant bits and what is left below them
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1

    if exponent > 127:
        return sign << 31 | INF
    return sign << 31 | (exponent + 127) << 23 | (kept - (1 << 23))


def exact_product(delta, activation):
    """Product of two normal BF16 patterns, flushed or saturated as the accumulator must."""
    value = bf16_value(delta) * bf16_value(activation)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude < Fraction(2) ** -126:
        return sign << 31
    exponent = exponent_of(magnitude)
    if exponent > 127:
        return sign << 31 | INF
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    assert scaled.denominator == 1, "product not exact in FP32"
    return sign << 31 | (exponent + 127) << 23 | (scaled.numerator - (1 << 23))


class ProductCases(unittest.TestCase):

    def check(self, delta, activation, expected):
        result = fp.multiply(delta, activation)
        self.assertEqual(result, expected, "%04X x %04X gave %08X, expected %08X"
                         % (delta, activation, result, expected))

    def test_hand_worked(self):
        # 1.5 x 2 = 3
        self.check(0x3FC0, 0x4000, 0x40400000)
        # 3 x 5 = 15
        self.check(0x4040, 0x40A0, 0x41700000)
        # 1 x -1
        self.check(0x3F80, 0xBF80, 0xBF800000)
        # (255/128)^2 = 65025/16384, significand 0xFE01 shifted into place, exponent 1
        self.check(0x3FFF, 0x3FFF, 0x407E0100)
        # 0.099609375 x 10 = 255/256
        self.check(0x3DCC, 0x4120, 0x3F7F0000)
        # product exactly 2^-126 survives
        self.check(0x0D80, 0x3280, 0x00800000)

    def test_signed_zeros(self):
        self.check(0x8000, 0x3F80, NEG_ZERO)
        self.check(0x0000, 0xBF80, NEG_ZERO)
        self.check(0x8000, 0x8000, ZERO)
        self.check(0x0000, 0x3F80, ZERO)

    def test_subnormal_inputs_are_zero(self):
        self.check(0x0001, 0x3F80, ZERO)
        self.check(0x8001, 0x3F80, NEG_ZERO)
        self.check(0x007F, 0xC000, NEG_ZERO)
        self.check(0x3F80, 0x807F, NEG_ZERO)

    def test_infinities(self):
        self.check(0x7F80, 0x4000, INF)
        self.check(0x7F80, 0xC000, NEG_INF)
        self.check(0xFF80, 0xFF80, INF)
        self.check(0x0080, 0xFF80, NEG_INF)

    def test_nan(self):
        # zero x infinity, including a subnormal taken as zero
        self.check(0x7F80, 0x0000, NAN)
        self.check(0x8000, 0xFF80, NAN)
        self.check(0x0001, 0x7F80, NAN)
        # any NaN operand gives the one quiet NaN, whatever its sign and payload
        self.check(0x7FC0, 0x3F80, NAN)
        self.check(0xFFC1, 0x0000, NAN)
        self.check(0x7F81, 0x7F80, NAN)
        self.check(0x3F80, 0xFF81, NAN)

    def test_overflow(self):
        # 2^100 x 2^28 = 2^128, which is above the largest FP32 value
        self.check(0x7180, 0x4D80, INF)
        # 2^100 x 2^27 = 2^127 still fits
        self.check(0x7180, 0x4D00, 0x7F000000)
        self.check(0x7F7F, 0x3F80, 0x7F7F0000)
        self.check(0x7F7F, 0x4000, INF)
        self.check(0xFF7F, 0x4000, NEG_INF)

    def test_below_smallest_normal(self):
        # 2^-100 x 2^-27 = 2^-127
        self.check(0x0D80, 0x3200, ZERO)
        self.check(0x0D80, 0xB200, NEG_ZERO)
        # 1.5 x 2^-127 and (255/128) x 2^-127
        self.check(0x0DC0, 0x3200, ZERO)
        self.check(0x8DFF, 0x3200, NEG_ZERO)
        # (255/128) x 2^-126 is normal again
        self.check(0x0DFF, 0x3280, 0x00FF0000)
        # smallest normal halved
        self.check(0x0080, 0x3F00, ZERO)

    def test_random_against_fractions(self):
        generator = random.Random(1)
        for _ in range(5000):
            delta = generator.getrandbits(1) << 15 | generator.randint(1, 254) << 7 | generator.getrandbits(7)
            activation = generator.getrandbits(1) << 15 | generator.randint(1, 254) << 7 | generator.getrandbits(7)
            self.assertEqual(fp.multiply(delta, activation), exact_product(delta, activation),
                             "%04X x %04X" % (delta, activation))


class SumCases(unittest.TestCase):

    def check(self, left, right, expected):
        for first, second in ((left, right), (right, left)):
            result = fp.add(first, second)
            self.assertEqual(result, expected, "%08X + %08X gave %08X, expected %08X"
                             % (first, second, result, expected))

    def test_hand_worked(self):
        self.check(0x3F800000, 0x3F800000, 0x40000000)
        # 1.5 + 0.25 = 1.75
        self.check(0x3FC00000, 0x3E800000, 0x3FE00000)
        # 3 + -5 = -2
        self.check(0x40400000, 0xC0A00000, 0xC0000000)
        # 0.1f + 0.2f: 0xCCCCCD + 0x666666.1 carries out, and the three bits below round up
        self.check(0x3DCCCCCD, 0x3E4CCCCD, 0x3E99999A)
        # zero leaves the other operand unchanged
        self.check(ZERO, 0xBF800000, 0xBF800000)
        self.check(NEG_ZERO, 0x3F800000, 0x3F800000)

    def test_signed_zeros(self):
        self.check(ZERO, NEG_ZERO, ZERO)
        self.check(ZERO, ZERO, ZERO)
        self.check(NEG_ZERO, NEG_ZERO, NEG_ZERO)
        self.check(0x3F800000, 0xBF800000, ZERO)
        self.check(0xC2280000, 0x42280000, ZERO)
        self.check(0x00800000, 0x80800000, ZERO)

    def test_infinities(self):
        self.check(INF, 0x3F800000, INF)
        self.check(NEG_INF, FP32_MAX, NEG_INF)
        self.check(INF, INF, INF)
        self.check(NEG_INF, NEG_INF, NEG_INF)
        self.check(INF, NEG_ZERO, INF)
        self.check(INF, NEG_INF, NAN)

    def test_nan(self):
        self.check(NAN, 0x3F800000, NAN)
        self.check(0xFFFFFFFF, 0x3F800000, NAN)
        self.check(0x7F800001, ZERO, NAN)
        self.check(0xFFC00000, INF, NAN)

    def test_overflow(self):
        self.check(FP32_MAX, FP32_MAX, INF)
        self.check(FP32_MAX | 0x80000000, FP32_MAX | 0x80000000, NEG_INF)
        # 2^127 + 2^127 = 2^128
        self.check(0x7F000000, 0x7F000000, INF)
        # Half an ulp of the largest value (2^103) is a tie, and the odd
        # significand rounds up to 2^128. Just under half rounds down.
        self.check(FP32_MAX, 0x73000000, INF)
        self.check(FP32_MAX, 0x72FFFFFF, FP32_MAX)

    def test_cancellation(self):
        # (1 + 2^-23) - 1 = 2^-23
        self.check(0x3F800001, 0xBF800000, 0x34000000)
        # 1 - (1 - 2^-24) = 2^-24
        self.check(0x3F800000, 0xBF7FFFFF, 0x33800000)
        # 1.5 - (1.5 - 2^-23)
        self.check(0x3FC00000, 0xBFBFFFFF, 0x34000000)
        # 2^-125 - 2^-126 = 2^-126 is normal
        self.check(0x01000000, 0x80800000, 0x00800000)
        # 2^-125 (1 + 2^-23) - 2^-126 = 2^-126 (1 + 2^-22)
        self.check(0x01000001, 0x80800000, 0x00800002)

    def test_cancellation_below_smallest_normal(self):
        # 2^-149 keeps the sign of the exact sum
        self.check(0x00800001, 0x80800000, ZERO)
        self.check(0x80800001, 0x00800000, NEG_ZERO)
        # 1.5 x 2^-126 - 2^-126 = 2^-127
        self.check(0x00C00000, 0x80800000, ZERO)
        self.check(0x80C00000, 0x00800000, NEG_ZERO)

    def test_ties_to_even(self):
        # 1 + 2^-24 lies halfway between 1 (even) and 1 + 2^-23 (odd)
        self.check(0x3F800000, 0x33800000, 0x3F800000)
        # (1 + 2^-23) + 2^-24 lies halfway between an odd and an even significand
        self.check(0x3F800001, 0x33800000, 0x3F800002)
        # sticky bits decide either side of the half
        self.check(0x3F800000, 0x33800001, 0x3F800001)
        self.check(0x3F800000, 0x337FFFFF, 0x3F800000)
        # 2^24 + 1 and (2^24 + 2) + 1
        self.check(0x4B800000, 0x3F800000, 0x4B800000)
        self.check(0x4B800001, 0x3F800000, 0x4B800002)
        # 1 - 2^-25 lies halfway between 1 - 2^-24 (odd) and 1 (even)
        self.check(0x3F800000, 0xB3000000, 0x3F800000)
        # (1 + 2^-23) - 2^-24 lies halfway between 1 (even) and 1 + 2^-23
        self.check(0x3F800001, 0xB3800000, 0x3F800000)
        # a little more than 2^-25 off 1 goes down to 1 - 2^-24
        self.check(0x3F800000, 0xB3000001, 0x3F7FFFFF)

    def test_far_apart(self):
        self.check(0x3F800000, 0x00800000, 0x3F800000)
        self.check(0x3F800000, 0x80800000, 0x3F800000)
        self.check(0x3F800001, 0x80800000, 0x3F800001)

    def test_random_against_fractions(self):
        generator = random.Random(2)

        def normal(exponent):
            return generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23)

        cases = []
        for _ in range(6000):
            # exponents close together, where rounding and cancellation happen
            exponent = generator.randint(1, 254)
            other = min(254, max(1, exponent + generator.randint(-30, 30)))
            cases.append((normal(exponent), normal(other)))
        for _ in range(2000):
            cases.append((normal(generator.randint(1, 254)), normal(generator.randint(1, 254))))
        for _ in range(2000):
            # near cancellation
            left = normal(generator.randint(1, 254))
            right = (left ^ 0x80000000) + generator.randint(-3, 3)
            if 0 < right >> 23 & 0xFF < 0xFF:
                cases.append((left, right))
        for _ in range(1000):
            # near the top and bottom of the range
            cases.append((normal(generator.randint(250, 254)), normal(generator.randint(240, 254))))
            cases.append((normal(generator.randint(1, 4)), normal(generator.randint(1, 4))))

        for left, right in cases:
            exact = fp32_value(left) + fp32_value(right)
            expected = round_to_fp32(exact) if exact != 0 else ZERO
            self.assertEqual(fp.add(left, right), expected, "%08X + %08X" % (left, right))
        self.assertGreater(len(cases), 10000)


class MultiplyAddCases(unittest.TestCase):

    def test_accumulate(self):
        # 0 + 1.5 x 2, then + 1 x -1
        word = fp.multiply_add(ZERO, 0x3FC0, 0x4000)
        self.assertEqual(word, 0x40400000)
        word = fp.multiply_add(word, 0x3F80, 0xBF80)
        self.assertEqual(word, 0x40000000)

    def test_negative_zero_product_onto_fresh_word(self):
        self.assertEqual(fp.multiply_add(ZERO, 0xBF80, 0x0000), ZERO)
        self.assertEqual(fp.multiply_add(NEG_ZERO, 0xBF80, 0x0000), NEG_ZERO)

    def test_nan_sticks(self):
        word = fp.multiply_add(ZERO, 0x7F80, 0x0000)
        self.assertEqual(word, NAN)
        self.assertEqual(fp.multiply_add(word, 0x3F80, 0x3F80), NAN)


if __name__ == "__main__":
    unittest.main()
