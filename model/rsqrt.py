from rsqrt_table import OFFSET, TERMS


def rsqrt(pivot):
    """Reciprocal square root of a pivot in units of 2^-11 (1 to 32767), as U6.10."""
    if not 1 <= pivot <= 32767:
        raise ValueError(f"pivot {pivot} out of range")

    # Leading-one normalization
    position = pivot.bit_length() - 1
    v = pivot << (14 - position)
    zeros = 11 - position
    half = zeros >> 1
    parity = zeros & 1

    # Line fit
    index = 2 * ((v >> 11) & 7) + parity
    y = OFFSET[index]
    for sign, shift in TERMS[index]:
        y -= sign * (v >> shift)

    # Final shift
    shift = 4 - half
    if shift > 0:
        result = (y + (1 << (shift - 1))) >> shift
    else:
        result = y << -shift
    return min(max(result, 0), 0xFFFF)
