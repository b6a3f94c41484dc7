"""BF16 x BF16 products and FP32 sums of the accumulator, on raw bit patterns."""

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

# operand classes
ZERO, NORMAL, INFINITY, NAN = range(4)


def _zero(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def _infinity(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def unpack_bf16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return sign, ZERO, 0, 0
    if exponent == 0xFF:
        return sign, (NAN if fraction else INFINITY), 0, 0
    return sign, NORMAL, exponent, 0x80 | fraction


def unpack_fp32(bits):
    # An FP32 word with exponent field 0 is taken as zero, as for BF16. The
    # accumulator never holds one, because tiny results are flushed.
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, ZERO, 0, 0
    if exponent == 0xFF:
        return sign, (NAN if fraction else INFINITY), 0, 0
    return sign, NORMAL, exponent, 0x800000 | fraction


def is_zero_bf16(bits):
    return (bits >> 7) & 0xFF == 0


def multiply(delta, activation):
    """Product of two BF16 patterns as an FP32 pattern."""
    sign_a, kind_a, exponent_a, significand_a = unpack_bf16(delta)
    sign_b, kind_b, exponent_b, significand_b = unpack_bf16(activation)
    sign = sign_a ^ sign_b

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return QUIET_NAN
    if kind_a == INFINITY or kind_b == INFINITY:
        if kind_a == ZERO or kind_b == ZERO:
            return QUIET_NAN
        return _infinity(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return _zero(sign)

    # 8 x 8 bit significands give 15 or 16 bits, which always fit in 24
    product = significand_a * significand_b
    exponent = exponent_a + exponent_b - 127
    if product & 0x8000:
        exponent += 1
        fraction = (product << 8) & 0x7FFFFF
    else:
        fraction = (product << 9) & 0x7FFFFF

    # range
    if exponent < 1:
        return _zero(sign)
    if exponent > 254:
        return _infinity(sign)
    return (sign << 31) | (exponent << 23) | fraction


def add(left, right):
    """Sum of two FP32 patterns, rounded to nearest even, tiny sums flushed."""
    sign_a, kind_a, exponent_a, significand_a = unpack_fp32(left)
    sign_b, kind_b, exponent_b, significand_b = unpack_fp32(right)

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return QUIET_NAN
    if kind_a == INFINITY and kind_b == INFINITY:
        return _infinity(sign_a) if sign_a == sign_b else QUIET_NAN
    if kind_a == INFINITY:
        return _infinity(sign_a)
    if kind_b == INFINITY:
        return _infinity(sign_b)
    if kind_a == ZERO and kind_b == ZERO:
        return _zero(sign_a & sign_b)
    if kind_a == ZERO:
        return (sign_b << 31) | (exponent_b << 23) | (significand_b & 0x7FFFFF)
    if kind_b == ZERO:
        return (sign_a << 31) | (exponent_a << 23) | (significand_a & 0x7FFFFF)

    # larger magnitude first
    if (exponent_b, significand_b) > (exponent_a, significand_a):
        sign_a, exponent_a, significand_a, sign_b, exponent_b, significand_b = (
            sign_b, exponent_b, significand_b, sign_a, exponent_a, significand_a)

    # align with guard, round and sticky bits
    large = significand_a << 3
    small = significand_b << 3
    shift = exponent_a - exponent_b
    if shift >= 27:
        small = 1
    elif shift:
        lost = small & ((1 << shift) - 1)
        small = (small >> shift) | (1 if lost else 0)

    # add or subtract
    exponent = exponent_a
    if sign_a == sign_b:
        total = large + small
        if total >> 27:
            total = (total >> 1) | (total & 1)
            exponent += 1
    else:
        total = large - small
        if total == 0:
            return POSITIVE_ZERO
        while not total >> 26:
            total <<= 1
            exponent -= 1

    # Only cancellation reaches here, and the sum is then exact.
    if exponent < 1:
        return _zero(sign_a)

    # round to nearest even
    kept = total >> 3
    rest = total & 7
    if rest > 4 or (rest == 4 and kept & 1):
        kept += 1
        if kept >> 24:
            kept >>= 1
            exponent += 1

    if exponent > 254:
        return _infinity(sign_a)
    return (sign_a << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def multiply_add(word, delta, activation):
    return add(word, multiply(delta, activation))
