# ============================================================
# divider.py
# Step-float format and the divider's exact quotient
# ============================================================

MANTISSA_BITS = 16
MANTISSA_MAX = (1 << MANTISSA_BITS) - 1
EXPONENT_MIN = -128
EXPONENT_MAX = 127
EXPONENT_BIAS = 15


# ------------------------------------------------------------
# Step-float conversions
# ------------------------------------------------------------

def to_float(mantissa, exponent):
    """Value of a step float, value = mantissa * 2^(exponent - 15)."""
    return mantissa * 2.0 ** (exponent - EXPONENT_BIAS)


def is_normalized(mantissa):
    return mantissa == 0 or (mantissa >> (MANTISSA_BITS - 1)) == 1


def saturate_exponent(exponent):
    return max(EXPONENT_MIN, min(EXPONENT_MAX, exponent))


def from_integer(value, scale=0):
    """Step float of value * 2^scale for a non-negative integer value.

    The mantissa is truncated to 16 bits, and the exponent saturates.
    """
    if value < 0:
        raise ValueError("step floats are unsigned")
    if value == 0:
        return 0, 0
    width = value.bit_length()
    if width > MANTISSA_BITS:
        mantissa = value >> (width - MANTISSA_BITS)
    else:
        mantissa = value << (MANTISSA_BITS - width)
    return mantissa, saturate_exponent(scale + width - 1)


def from_float(value):
    """Step float of a non-negative Python float, mantissa truncated."""
    if value < 0:
        raise ValueError("step floats are unsigned")
    if value == 0:
        return 0, 0
    exponent = EXPONENT_BIAS
    mantissa = value
    while mantissa >= 2.0 ** MANTISSA_BITS:
        mantissa /= 2.0
        exponent += 1
    while mantissa < 2.0 ** (MANTISSA_BITS - 1):
        mantissa *= 2.0
        exponent -= 1
    return int(mantissa), saturate_exponent(exponent)


def to_signed8(exponent):
    """Signed value of an 8-bit exponent field."""
    exponent &= 0xFF
    return exponent - 256 if exponent & 0x80 else exponent


# ------------------------------------------------------------
# Quotient
# ------------------------------------------------------------

def quotient(numerator_mantissa, numerator_exponent,
             denominator_mantissa, denominator_exponent):
    """Quotient n / d as the divider returns it, (q_m, q_e).

    Exponents are signed integers in -128..127. A zero denominator gives
    the error value (0xFFFF, 127) whatever the numerator.
    """
    for exponent in (numerator_exponent, denominator_exponent):
        if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
            raise ValueError("exponent out of range: %d" % exponent)
    for mantissa in (numerator_mantissa, denominator_mantissa):
        if not 0 <= mantissa <= MANTISSA_MAX:
            raise ValueError("mantissa out of range: %d" % mantissa)
    if not is_normalized(denominator_mantissa):
        raise ValueError("denominator not normalized: 0x%04x"
                         % denominator_mantissa)

    if denominator_mantissa == 0:
        return MANTISSA_MAX, EXPONENT_MAX
    if numerator_mantissa == 0:
        return 0, 0

    exponent = numerator_exponent - denominator_exponent
    if numerator_mantissa >= denominator_mantissa:
        mantissa = (numerator_mantissa << 15) // denominator_mantissa
    else:
        mantissa = (numerator_mantissa << 16) // denominator_mantissa
        exponent -= 1
    return mantissa, saturate_exponent(exponent)


def quotient_float(numerator, denominator):
    """Python float of the quotient of two (mantissa, exponent) pairs."""
    return to_float(*quotient(*numerator, *denominator))
