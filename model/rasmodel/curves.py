"""Curve stepping and row clip"""

from dataclasses import dataclass

ROW_HEIGHT = 256


@dataclass(frozen=True)
class Curve:
    """A pool entry: absolute control points at 1/256 px."""
    cx: tuple
    cy: tuple
    k: int
    winding: int

    @property
    def start_row(self):
        return self.cy[0] >> 8

    @property
    def end_row(self):
        return max(self.start_row, (self.cy[3] - 1) >> 8)


def axis_points(c0, c1, c2, c3, k):
    """Exact step points of one axis, truncated once each (T4)."""
    n = 1 << k
    q1 = c1 - c0
    q2 = c2 - c0
    q3 = c3 - c0
    a = q3 - 3 * q2 + 3 * q1
    b = 3 * q2 - 6 * q1
    c = 3 * q1
    points = []
    for j in range(n + 1):
        exact = a * j ** 3 + b * n * j * j + c * n * n * j
        points.append(c0 + (exact >> (3 * k)))
    return points


def step_points(curve):
    xs = axis_points(*curve.cx, curve.k)
    ys = axis_points(*curve.cy, curve.k)
    return list(zip(xs, ys))


def slopes(dx, dy):
    """Slope dy/dx and inverse dx/dy of a step, 8 fractional bits (T5)."""
    slope = 0 if dx == 0 else dy * 256 // abs(dx)
    inverse = 0 if dy == 0 else abs(dx) * 256 // dy
    return slope, inverse


def step_parts(x0, y0, x1, y1, winding):
    """Lane parts (row, (x0, y0, x1, y1, slope, winding)) of one step."""
    dx = x1 - x0
    dy = y1 - y0
    if dy == 0:
        return []
    slope, inverse = slopes(dx, dy)
    top_row = y0 >> 8
    bottom_row = (y1 - 1) >> 8
    top = top_row * ROW_HEIGHT
    if top_row == bottom_row:
        return [(top_row, (x0, y0 - top, x1, y1 - top, slope, winding))]

    # T6: cross the row boundary, then clamp to the step
    boundary = top + ROW_HEIGHT
    sign = (dx > 0) - (dx < 0)
    xb = x0 + sign * (((boundary - y0) * inverse) >> 8)
    xb = min(max(xb, min(x0, x1)), max(x0, x1))
    return [(top_row, (x0, y0 - top, xb, ROW_HEIGHT, slope, winding)),
            (bottom_row, (xb, 0, x1, y1 - boundary, slope, winding))]


def curve_parts(curve):
    """Every lane part of a curve in step order, keyed by absolute row."""
    parts = []
    points = step_points(curve)
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        parts.extend(step_parts(x0, y0, x1, y1, curve.winding))
    return parts
