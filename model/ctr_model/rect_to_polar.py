"""Rectangular-to-polar conversion, bit-exact to rtl/ctr_rect_to_polar.sv.

The method is the coarse-and-fine conversion of Fu and Willson, "A High-Speed
Processor for Rectangular-to-Polar Conversion with Applications in Digital
Communications", sections 3 to 5.
"""

from math import isqrt

import numpy as np

INPUT_BITS = 14
ANGLE_BITS = 16
MAGNITUDE_BITS = 14

# i - 1: bits below the leading one that address the reciprocal table
RECIPROCAL_INDEX_BITS = 5
# j: fraction bits of a reciprocal
RECIPROCAL_FRACTION_BITS = 8
# k: fraction bits of the coarse tangent
TANGENT_FRACTION_BITS = 7
COSINE_FRACTION_BITS = 15
ANGLE_FRACTION_BITS = 5
FINE_FRACTION_BITS = 7

# scale of X1 and Y1 after their one-bit normalization
FINE_SCALE_BITS = INPUT_BITS + 1 + TANGENT_FRACTION_BITS
# X1 enters its multiplies as 16 bits and Y1 as 16 bits at 2**-21
FINE_X_BITS = 16
FINE_Y_SCALE_BITS = 21
# 2 - X1*Z1 is formed at 2**-15
NEWTON_SCALE_BITS = 15

MAGNITUDE_ERROR_LOW = -2
MAGNITUDE_ERROR_HIGH = 1

_SERIES_BITS = 96


def _round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def _arctangent_fixed(numerator, denominator):
    """atan(numerator/denominator) * 2**_SERIES_BITS, by Euler's series."""
    square = numerator * numerator
    norm = square + denominator * denominator
    term = (numerator * denominator << _SERIES_BITS) // norm
    total = term
    n = 0
    while term:
        term = term * (2 * n + 2) * square // ((2 * n + 3) * norm)
        total += term
        n += 1
    return total


_PI_FIXED = 4 * _arctangent_fixed(1, 1)


def reciprocal_table():
    """Z = 1/[X] with j fraction bits, [X] carrying the appended half LSB."""
    index_bits = RECIPROCAL_INDEX_BITS
    return tuple(
        _round_div(1 << (RECIPROCAL_FRACTION_BITS + index_bits + 2),
                   (1 << (index_bits + 1)) + 2 * index + 1)
        for index in range(1 << index_bits))


def scaled_reciprocal_table():
    """Each Z of reciprocal_table() times 2**16/(2*pi), as an integer."""
    shift = ANGLE_BITS - 1 - RECIPROCAL_FRACTION_BITS + _SERIES_BITS
    return tuple(_round_div(value << shift, _PI_FIXED)
                 for value in reciprocal_table())


def arctangent_table():
    """atan(T) in angle LSBs with ANGLE_FRACTION_BITS fraction bits."""
    shift = ANGLE_BITS - 1 + ANGLE_FRACTION_BITS
    one = 1 << TANGENT_FRACTION_BITS
    return tuple(_round_div(_arctangent_fixed(tangent, one) << shift,
                            _PI_FIXED)
                 for tangent in range(one + 1))


def cosine_table():
    """cos(atan(T)) = 1/sqrt(1 + T**2) with COSINE_FRACTION_BITS fraction bits."""
    guard = 32
    one = 1 << TANGENT_FRACTION_BITS
    numerator = 1 << (2 * (COSINE_FRACTION_BITS + TANGENT_FRACTION_BITS + guard))
    table = []
    for tangent in range(one + 1):
        root = isqrt(numerator // (one * one + tangent * tangent))
        table.append((root + (1 << (guard - 1))) >> guard)
    return tuple(table)


RECIPROCAL = reciprocal_table()
SCALED_RECIPROCAL = scaled_reciprocal_table()
ARCTANGENT = arctangent_table()
COSINE = cosine_table()


def _select(condition, when_true, when_false):
    if isinstance(condition, np.ndarray):
        return np.where(condition, when_true, when_false)
    return when_true if condition else when_false


def _lookup(table, index):
    if isinstance(index, np.ndarray):
        return np.asarray(table, dtype=np.int64)[index]
    return table[index]


def rect_to_polar(x, y):
    """Return (angle, magnitude) of the 14-bit signed point (x, y).

    x and y are Python integers or NumPy integer arrays of one shape. angle is
    a fraction of a turn in 16 bits, 0 on +x and counter-clockwise, within one
    LSB of atan2(y, x). magnitude is X1*cos(phi1), the coarse-cosine form of
    section 4, which lies below sqrt(x*x + y*y) by the factor cos(phi2) before
    rounding. It stays within MAGNITUDE_ERROR_LOW..MAGNITUDE_ERROR_HIGH LSB of
    the true value. (0, 0) gives (0, 0).
    """
    array = isinstance(x, np.ndarray) or isinstance(y, np.ndarray)
    if array:
        x = np.asarray(x, dtype=np.int64)
        y = np.asarray(y, dtype=np.int64)

    # octant fold
    x_negative = x < 0
    y_negative = y < 0
    x_abs = abs(x)
    y_abs = abs(y)
    swap = y_abs > x_abs
    x0 = _select(swap, y_abs, x_abs)
    y0 = _select(swap, x_abs, y_abs)

    # leading-one normalization
    shift = 0
    for step in (8, 4, 2, 1):
        small = (x0 >> (INPUT_BITS - step)) == 0
        x0 = _select(small, x0 << step, x0)
        y0 = _select(small, y0 << step, y0)
        shift = shift + _select(small, step, 0)

    # coarse reciprocal
    index_shift = INPUT_BITS - 1 - RECIPROCAL_INDEX_BITS
    index_mask = (1 << RECIPROCAL_INDEX_BITS) - 1
    z0 = _lookup(RECIPROCAL, (x0 >> index_shift) & index_mask)

    # coarse tangent
    tangent_shift = INPUT_BITS + RECIPROCAL_FRACTION_BITS - TANGENT_FRACTION_BITS
    tangent = (y0 * z0 + (1 << (tangent_shift - 1))) >> tangent_shift
    one = 1 << TANGENT_FRACTION_BITS
    tangent = _select(tangent > one, one, tangent)

    # coarse angle, X1 and Y1
    coarse_angle = _lookup(ARCTANGENT, tangent)
    cosine = _lookup(COSINE, tangent)
    x1 = (x0 << TANGENT_FRACTION_BITS) + y0 * tangent
    y1 = (y0 << TANGENT_FRACTION_BITS) - x0 * tangent

    # fine normalization and reciprocal
    wide = (x1 >> (FINE_SCALE_BITS - 1)) != 0
    x1 = _select(wide, x1, x1 << 1)
    y1 = _select(wide, y1, y1 << 1)
    x1 = x1 >> (FINE_SCALE_BITS - FINE_X_BITS)
    y1 = y1 >> (FINE_SCALE_BITS - FINE_Y_SCALE_BITS)
    fine_index = (x1 >> (FINE_X_BITS - 1 - RECIPROCAL_INDEX_BITS)) & index_mask
    z1 = _lookup(RECIPROCAL, fine_index)
    # Y1 takes the copy scaled by 2**16/(2*pi), so that the fine angle comes
    # out in angle LSBs without a constant multiply.
    w1 = _lookup(SCALED_RECIPROCAL, fine_index)

    # fine multiplies
    newton_shift = FINE_X_BITS + RECIPROCAL_FRACTION_BITS - NEWTON_SCALE_BITS
    newton_mask = (1 << (NEWTON_SCALE_BITS + 1)) - 1
    # the ones' complement gives 2 - X1*Z1 one LSB low
    newton = newton_mask - ((x1 * z1) >> newton_shift)
    quotient = (y1 * w1) >> (FINE_Y_SCALE_BITS - FINE_FRACTION_BITS)
    magnitude_product = x1 * cosine

    # fine angle
    fine_shift = FINE_FRACTION_BITS + NEWTON_SCALE_BITS - ANGLE_FRACTION_BITS
    fine_angle = (quotient * newton) >> fine_shift

    # sum and round
    angle = coarse_angle + fine_angle + (1 << (ANGLE_FRACTION_BITS - 1))
    angle = angle >> ANGLE_FRACTION_BITS

    # octant unfold
    quarter = 1 << (ANGLE_BITS - 2)
    angle = _select(swap, quarter - angle, angle)
    angle = _select(x_negative, 2 * quarter - angle, angle)
    angle = _select(y_negative, -angle, angle)
    angle = angle & ((1 << ANGLE_BITS) - 1)

    # magnitude denormalization
    wide_shift = _select(wide, 0, 1)
    magnitude = magnitude_product >> (COSINE_FRACTION_BITS + wide_shift)
    magnitude = magnitude >> shift
    magnitude = (magnitude + 1) >> 1

    if array:
        return angle, magnitude
    return int(angle), int(magnitude)
