"""Contour decoder"""

from dataclasses import dataclass

from .words import (TYPE_BSPLINE, TYPE_BEZIER, TYPE_CONFIG, TYPE_MARKER,
                    REGISTER_GAIN, decode_record, decode_config)

FRACTION_BITS = 8
FRAME_ROWS = 2048
FRAME_BANDS = 64
BAND_ROWS = 32
WINDOW_ROWS = 256
X_LIMIT = 65536
SPAN_LIMIT = 2048
SPLIT_K = 4
HALVE_DEPTH = 9
HALVE_FRACTION = 3 * HALVE_DEPTH
PIECE_LIMIT = 40
HOP_EVERY = 15

KIND_CURVE = 0
KIND_CONFIG = 1
KIND_MARKER = 2


@dataclass(frozen=True)
class Beat:
    """One output beat of the decoder (fields not used by a kind are zero)."""
    kind: int
    last: int = 0
    cx: tuple = (0, 0, 0, 0)
    cy: tuple = (0, 0, 0, 0)
    k: int = 0
    winding: int = 0
    hop: int = 0
    gain: int = 0


def widen(record_type, points):
    """Widen 1/16 px points to 1/256 px Bezier control points (T1)."""
    if record_type == TYPE_BEZIER:
        return [(x << 4, y << 4) for x, y in points]

    # T1: uniform cubic B-spline to Bezier, floor per axis
    def axis(p0, p1, p2, p3):
        return ((p0 + 4 * p1 + p2) * 16 // 6,
                (4 * p1 + 2 * p2) * 16 // 6,
                (2 * p1 + 4 * p2) * 16 // 6,
                (p1 + 4 * p2 + p3) * 16 // 6)

    xs = axis(*(p[0] for p in points))
    ys = axis(*(p[1] for p in points))
    return list(zip(xs, ys))


def is_horizontal(control):
    return len({y for _, y in control}) == 1


def orient(control):
    """Order the points top to bottom; return (points, winding)."""
    if control[0][1] > control[3][1]:
        return list(reversed(control)), 1
    return list(control), 0


def window_offset(row, open_band):
    """Rows from the open band's first row to a frame row, modulo the frame."""
    return (row - open_band * BAND_ROWS) % FRAME_ROWS


def meets_contract(control, open_band):
    """Frame and window checks on the widened points of a record."""
    xs = [x for x, _ in control]
    ys = [y for _, y in control]

    # inside the frame
    if min(xs) < 0 or max(xs) > X_LIMIT or min(ys) < 0:
        return False

    # every row inside the window, and all on one side of the frame's end
    rows = [y >> FRACTION_BITS for y in ys]
    if any(window_offset(row, open_band) >= WINDOW_ROWS for row in rows):
        return False
    after_open = [row >= open_band * BAND_ROWS for row in rows]
    return all(after_open) or not any(after_open)


def is_monotone(ys):
    rising = all(ys[i] <= ys[i + 1] for i in range(3))
    falling = all(ys[i] >= ys[i + 1] for i in range(3))
    return rising or falling


def largest_move(values):
    return max(abs(values[i + 1] - values[i]) for i in range(3))


def halve_exact(values):
    """De Casteljau at t = 1/2 on points that carry enough fraction bits."""
    b0, b1, b2, b3 = values
    for total, shift in ((b0 + b1, 1), (b0 + 2 * b1 + b2, 2), (b0 + 3 * b1 + 3 * b2 + b3, 3),
                         (b1 + 2 * b2 + b3, 2), (b2 + b3, 1)):
        assert total % (1 << shift) == 0, "halving lost a bit"
    middle = (b0 + 3 * b1 + 3 * b2 + b3) >> 3
    left = (b0, (b0 + b1) >> 1, (b0 + 2 * b1 + b2) >> 2, middle)
    right = (middle, (b1 + 2 * b2 + b3) >> 2, (b2 + b3) >> 1, b3)
    return left, right


def piece_action(xs, ys, depth):
    """How a piece at HALVE_FRACTION extra bits leaves the halving step.

    The piece is judged by its points floored to 8 fraction bits, which is
    what goes on.
    """
    floor_x = [x >> HALVE_FRACTION for x in xs]
    floor_y = [y >> HALVE_FRACTION for y in ys]
    if is_monotone(floor_y) and max(largest_move(floor_x), largest_move(floor_y)) <= SPAN_LIMIT:
        return "piece"
    if depth == HALVE_DEPTH:
        return "chord"
    return "halve"


def halve_record(control):
    """Pieces of a record in curve order, each (points, depth, chord) (T2)."""
    xs = tuple(x << HALVE_FRACTION for x, _ in control)
    ys = tuple(y << HALVE_FRACTION for _, y in control)
    pieces = []
    pending = [(xs, ys, 0)]
    while pending:
        xs, ys, depth = pending.pop()
        action = piece_action(xs, ys, depth)
        if action == "halve":
            left_x, right_x = halve_exact(xs)
            left_y, right_y = halve_exact(ys)
            pending.append((right_x, right_y, depth + 1))
            pending.append((left_x, left_y, depth + 1))
            continue

        # T2: floor once to 8 fraction bits
        points = [(x >> HALVE_FRACTION, y >> HALVE_FRACTION) for x, y in zip(xs, ys)]
        if action == "chord":
            points = [points[0], points[0], points[3], points[3]]
        pieces.append((points, depth, action == "chord"))
    return pieces


def step_exponent(control):
    """Smallest k with 64 << k at least the largest control-point move."""
    largest = 0
    for (xa, ya), (xb, yb) in zip(control, control[1:]):
        largest = max(largest, abs(xb - xa), abs(yb - ya))
    k = 0
    while (64 << k) < largest:
        k += 1
    return k


def split_half(control):
    """Split at t = 1/2 with floor per axis (T3)."""
    def axis(b0, b1, b2, b3):
        left = (b0, (b0 + b1) >> 1, (b0 + 2 * b1 + b2) >> 2,
                (b0 + 3 * b1 + 3 * b2 + b3) >> 3)
        right = (left[3], (b1 + 2 * b2 + b3) >> 2, (b2 + b3) >> 1, b3)
        return left, right

    left_x, right_x = axis(*(p[0] for p in control))
    left_y, right_y = axis(*(p[1] for p in control))
    return list(zip(left_x, left_y)), list(zip(right_x, right_y))


def record_curves(control):
    """Curves (points, k) of an oriented piece, in stream order."""
    k = step_exponent(control)
    if k < SPLIT_K:
        return [(control, k)]
    left, right = split_half(control)
    return [(left, k - 1), (right, k - 1)]


class Decoder:
    """Stream-level decoder with its own open-band counter."""

    def __init__(self):
        self.open_band = 0

    def push(self, record_type, data):
        """Decode one input transfer; return (beats, dropped_for_contract)."""
        if record_type == TYPE_MARKER:
            self.open_band = (self.open_band + 1) % FRAME_BANDS
            return [Beat(KIND_MARKER, last=1)], False

        if record_type == TYPE_CONFIG:
            register, tile, every, value = decode_config(data)
            if register != REGISTER_GAIN or (not every and tile > 7):
                return [], True
            hop = HOP_EVERY if every else tile
            return [Beat(KIND_CONFIG, last=1, hop=hop, gain=value)], False

        if record_type not in (TYPE_BSPLINE, TYPE_BEZIER):
            raise ValueError(f"transfer type {record_type}")

        control = widen(record_type, decode_record(data))
        if is_horizontal(control):
            return [], False
        if not meets_contract(control, self.open_band):
            return [], True

        beats = []
        for points, _, _ in halve_record(control):
            if is_horizontal(points):
                continue
            points, winding = orient(points)
            curves = record_curves(points)
            for index, (curve, k) in enumerate(curves):
                beats.append(Beat(KIND_CURVE,
                                  last=int(index == len(curves) - 1),
                                  cx=tuple(x for x, _ in curve),
                                  cy=tuple(y for _, y in curve),
                                  k=k, winding=winding))
        return beats, False
