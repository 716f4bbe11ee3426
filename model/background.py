# ============================================================
# background.py
# Still-row mask of the background detector
# ============================================================

TILE_ROWS = 22
ALL_ROWS = (1 << TILE_ROWS) - 1


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def moves(u, v, threshold):
    """True when a pixel with flow (u, v) in Q8.8 counts as moving."""
    u = to_signed16(u)
    v = to_signed16(v)
    return ((u * u + v * v) >> 8) >= threshold


def still_rows(samples, threshold):
    """22-bit still mask after one sweep of (row, u, v) samples.

    Bit y is set when no sample of tile row y moves. A row without a
    sample stays marked still.
    """
    mask = ALL_ROWS
    for row, u, v in samples:
        if not 0 <= row < TILE_ROWS:
            raise ValueError("tile row out of range: %d" % row)
        if moves(u, v, threshold):
            mask &= ~(1 << row)
    return mask
