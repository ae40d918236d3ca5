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
    """Checks a to d on oriented control points."""
    xs = [x for x, _ in control]
    ys = [y for _, y in control]

    # check a: inside the frame
    if min(xs) < 0 or max(xs) > X_LIMIT or min(ys) < 0:
        return False

    # check b: y-monotone
    if any(ys[i] > ys[i + 1] for i in range(3)):
        return False

    # check c: span
    if max(xs) - min(xs) > SPAN_LIMIT or max(ys) - min(ys) > SPAN_LIMIT:
        return False

    # check d: first and last rows inside the window, so that the second half of a split
    # record starts inside it too
    start_row = ys[0] >> FRACTION_BITS
    end_row = ys[3] >> FRACTION_BITS
    return (window_offset(start_row, open_band) < WINDOW_ROWS
            and window_offset(end_row, open_band) < WINDOW_ROWS)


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
    """Split at t = 1/2 with floor per axis (T2)."""
    def axis(b0, b1, b2, b3):
        left = (b0, (b0 + b1) >> 1, (b0 + 2 * b1 + b2) >> 2,
                (b0 + 3 * b1 + 3 * b2 + b3) >> 3)
        right = (left[3], (b1 + 2 * b2 + b3) >> 2, (b2 + b3) >> 1, b3)
        return left, right

    left_x, right_x = axis(*(p[0] for p in control))
    left_y, right_y = axis(*(p[1] for p in control))
    return list(zip(left_x, left_y)), list(zip(right_x, right_y))


def record_curves(control):
    """Curves (points, k) of an oriented in-contract record, in stream order."""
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
        control, winding = orient(control)
        if not meets_contract(control, self.open_band):
            return [], True

        curves = record_curves(control)
        beats = []
        for index, (points, k) in enumerate(curves):
            beats.append(Beat(KIND_CURVE,
                              last=int(index == len(curves) - 1),
                              cx=tuple(x for x, _ in points),
                              cy=tuple(y for _, y in points),
                              k=k, winding=winding))
        return beats, False
