"""Tile arithmetic"""

COLUMNS = 32
COLUMN_WIDTH = 256
STRIP_WIDTH = COLUMNS * COLUMN_WIDTH


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pieces(xa, ya, xb, yb, slope):
    """Split a part at the column edge strictly inside it (T7)."""
    low = min(xa, xb)
    high = max(xa, xb)
    edge = (low // COLUMN_WIDTH + 1) * COLUMN_WIDTH
    if edge >= high:
        return [(xa, ya, xb, yb)]
    ye = ya + ((abs(edge - xa) * slope) >> 8)
    ye = min(max(ye, ya), yb)
    return [(xa, ya, edge, ye), (edge, ye, xb, yb)]


def accumulate(parts, tile):
    """Area and cover of one row of lane parts in one strip (T8)."""
    area = [0] * COLUMNS
    cover = [0] * COLUMNS
    base = tile * STRIP_WIDTH
    for x0, y0, x1, y1, slope, winding in parts:
        xa = x0 - base
        xb = x1 - base

        # skip parts wholly outside the strip
        if max(xa, xb) < 0 or min(xa, xb) > STRIP_WIDTH:
            continue

        for u0, v0, u1, v1 in pieces(xa, y0, xb, y1, slope):
            column = (u0 + u1) >> 9
            if not 0 <= column < COLUMNS:
                continue
            height = v1 - v0
            signed = -height if winding else height
            area[column] += signed * (512 - (u0 + u1 - 512 * column))
            cover[column] += signed

    area = [wrap(value, 24) for value in area]
    cover = [wrap(value, 16) for value in cover]
    return area, cover


def coverages(area, cover, carry_in):
    """Coverage 0..256 of each pixel under the nonzero rule (T9)."""
    result = []
    prefix = wrap(carry_in, 16)
    for column in range(COLUMNS):
        value = wrap((prefix << 9) + area[column], 26)
        result.append(min(abs(value) >> 9, 256))
        prefix = wrap(prefix + cover[column], 16)
    return result


def finish_row(parts, carry_in, gain, tile):
    """Doses, carry out, area and cover of one strip row."""
    area, cover = accumulate(parts, tile)
    carry_out = wrap(carry_in + sum(cover), 16)
    doses = [(value * gain) >> 8 for value in coverages(area, cover, carry_in)]
    return doses, carry_out, area, cover
