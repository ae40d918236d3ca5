# Tile row reference

COLUMNS = 32


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def pieces(x0, y0, x1, y1, slope):
    # Split at the column edge strictly between the ends
    low, high = min(x0, x1), max(x0, x1)
    edge = (high >> 8) << 8
    if low < edge < high:
        edge_y = y0 + ((abs(edge - x0) * slope) >> 8)
        edge_y = min(max(edge_y, y0), y1)
        return [(x0, y0, edge, edge_y), (edge, edge_y, x1, y1)]
    return [(x0, y0, x1, y1)]


def finish_row(parts, carry_in, gain, tile=0, columns=COLUMNS):
    """Return (doses, carry_out, area, cover) of one tile row.

    A part is (x0, y0, x1, y1, slope, winding), with x relative to the strip
    of tile 0 in 1/256 px and y relative to the row top.
    """
    area = [0] * columns
    cover = [0] * columns
    offset = tile * columns * 256
    for x0, y0, x1, y1, slope, winding in parts:
        for u0, v0, u1, v1 in pieces(x0 - offset, y0, x1 - offset, y1, slope):
            column = (u0 + u1) >> 9
            height = v1 - v0
            signed_cover = -height if winding else height
            if 0 <= column < columns:
                factor = 512 - (u0 + u1 - 512 * column)
                area[column] = wrap(area[column] + signed_cover * factor, 24)
                cover[column] = wrap(cover[column] + signed_cover, 16)

    # Finish the pixels west to east under the nonzero rule
    doses = []
    prefix = wrap(carry_in, 16)
    for column in range(columns):
        value = wrap((prefix << 9) + area[column], 26)
        coverage = min(abs(value) >> 9, 256)
        doses.append((coverage * gain) >> 8)
        prefix = wrap(prefix + cover[column], 16)
    return doses, prefix, area, cover
