#!/usr/bin/env python3
"""Stepping and dose area deviation"""

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rasmodel import Rasterizer, encode_record, encode_marker
from rasmodel import decoder, curves, tile
from rasmodel.words import TYPE_BSPLINE, TYPE_BEZIER, TYPE_MARKER

# Each axis of a step point is floored at most three times by less than one
# LSB (T1 or none, T2 when split, T3), all toward minus infinity.
POINT_BOUND_PX = 3 * math.sqrt(2) / 256

# The stepped outline lies within the point bound plus the chord sagitta of a
# sub-pixel step, and each boundary pixel loses less than 1/256 px2 to T8.
AREA_BOUND_PX2_PER_PX = 0.03

SEED = 20260
SEGMENTS = 4000
SIXTEENTH = 16


def exact_controls(record_type, points):
    """Control points at 1/256 px without truncation."""
    if record_type == TYPE_BEZIER:
        return [(Fraction(x * 16), Fraction(y * 16)) for x, y in points]
    weights = [(1, 4, 1, 0), (0, 4, 2, 0), (0, 2, 4, 0), (0, 1, 4, 1)]
    result = []
    for row in weights:
        x = sum(w * p[0] for w, p in zip(row, points))
        y = sum(w * p[1] for w, p in zip(row, points))
        result.append((Fraction(x * 16, 6), Fraction(y * 16, 6)))
    return result


def exact_halves(control):
    def mid(a, b):
        return ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
    p01, p12, p23 = mid(control[0], control[1]), mid(control[1], control[2]), mid(control[2], control[3])
    p012, p123 = mid(p01, p12), mid(p12, p23)
    middle = mid(p012, p123)
    return [control[0], p01, p012, middle], [middle, p123, p23, control[3]]


def bezier_point(control, t):
    s = 1 - t
    weights = (s * s * s, 3 * s * s * t, 3 * s * t * t, t * t * t)
    return (sum(w * p[0] for w, p in zip(weights, control)),
            sum(w * p[1] for w, p in zip(weights, control)))


def stepped_curves(record_type, points):
    """Block curves of one record with the exact curves they stand for."""
    control = decoder.widen(record_type, points)
    exact = exact_controls(record_type, points)
    if decoder.is_horizontal(control):
        return []
    control, winding = decoder.orient(control)
    if winding:
        exact = list(reversed(exact))
    assert decoder.meets_contract(control, 0), points
    block = decoder.record_curves(control)
    exacts = [exact] if len(block) == 1 else list(exact_halves(exact))
    return [(curves.Curve(tuple(p[0] for p in c), tuple(p[1] for p in c), k, winding), e)
            for (c, k), e in zip(block, exacts)]


def random_points(rng, record_type):
    span_x = rng.choice([8, 40, 128])
    span_y = rng.choice([8, 40, 128])
    left = rng.randrange(0, 4096 - span_x)
    top = rng.randrange(0, 200 * SIXTEENTH)
    xs = [left + rng.randrange(span_x + 1) for _ in range(4)]
    ys = sorted(top + rng.randrange(span_y + 1) for _ in range(4))
    if rng.random() < 0.5:
        ys.reverse()
    return list(zip(xs, ys))


def point_deviation():
    rng = random.Random(SEED)
    worst = 0.0
    for index in range(SEGMENTS):
        record_type = TYPE_BSPLINE if index % 2 == 0 else TYPE_BEZIER
        for curve, exact in stepped_curves(record_type, random_points(rng, record_type)):
            steps = 1 << curve.k
            for j, (x, y) in enumerate(curves.step_points(curve)):
                ex, ey = bezier_point(exact, Fraction(j, steps))
                worst = max(worst, math.hypot(float(x - ex), float(y - ey)) / 256)
    return worst


def bspline_circle(cx, cy, radius, count):
    half = count // 2
    side = []
    for i in range(half + 1):
        angle = math.pi * i / half
        side.append((round(radius * math.sin(angle) * SIXTEENTH),
                     round(-radius * math.cos(angle) * SIXTEENTH)))
    loop = side + [(-x, y) for x, y in reversed(side[1:-1])]
    points = [(cx + x, cy + y) for x, y in loop]
    return [(TYPE_BSPLINE, [points[(i + j) % count] for j in range(4)]) for i in range(count)]


def bezier_circle(cx, cy, radius, count):
    """Arcs of a circle, each from one shared rounded end to the next."""
    reach = 4 / 3 * math.tan(math.pi / (2 * count)) * radius
    ends = []
    tangents = []
    for i in range(count):
        angle = 2 * math.pi * i / count
        ends.append((cx + round(radius * math.cos(angle) * SIXTEENTH),
                     cy + round(radius * math.sin(angle) * SIXTEENTH)))
        tangents.append((-math.sin(angle), math.cos(angle)))
    records = []
    for i in range(count):
        (x0, y0), (x3, y3) = ends[i], ends[(i + 1) % count]
        t0, t3 = tangents[i], tangents[(i + 1) % count]
        x1 = x0 + round(reach * t0[0] * SIXTEENTH)
        y1 = y0 + round(reach * t0[1] * SIXTEENTH)
        x2 = x3 - round(reach * t3[0] * SIXTEENTH)
        y2 = y3 - round(reach * t3[1] * SIXTEENTH)
        records.append((TYPE_BEZIER, [(x0, y0), (x1, y1), (x2, y2), (x3, y3)]))
    return records


def polygon(corners):
    records = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        records.append((TYPE_BEZIER, [(x0, y0), (x0, y0), (x1, y1), (x1, y1)]))
    return records


def exact_area(records):
    """Enclosed area in px2 by the integral of x dy over every exact curve."""
    total = Fraction(0)
    for record_type, points in records:
        (x0, y0), (x1, y1), (x2, y2), (x3, y3) = exact_controls(record_type, points)
        xs = (x0, 3 * (x1 - x0), 3 * (x0 - 2 * x1 + x2), x3 - x0 + 3 * (x1 - x2))
        ys = (y0, 3 * (y1 - y0), 3 * (y0 - 2 * y1 + y2), y3 - y0 + 3 * (y1 - y2))
        derivative = (ys[1], 2 * ys[2], 3 * ys[3])
        for i, a in enumerate(xs):
            for j, b in enumerate(derivative):
                total += a * b / (i + j + 1)
    return abs(total) / 65536


def perimeter(records):
    length = 0.0
    for record_type, points in records:
        control = [(float(x), float(y)) for x, y in exact_controls(record_type, points)]
        previous = control[0]
        for j in range(1, 65):
            point = bezier_point(control, j / 64)
            length += math.dist(previous, point)
            previous = point
    return length / 256


def drawn_area(records):
    model = Rasterizer()
    for record_type, points in records:
        model.push(record_type, encode_record(points))
    assert not model.stat_contract, "shape broke the contract"
    total = 0
    for row, parts in model.row_parts.items():
        carry = 0
        for index in range(8):
            area, cover = tile.accumulate(parts, index)
            total += sum(tile.coverages(area, cover, carry))
            carry = tile.wrap(carry + sum(cover), 16)
    return total / 256


def shapes():
    yield "B-spline circle r 20.3", bspline_circle(100 * 16, 60 * 16, 20.3, 24)
    yield "B-spline circle r 5.1", bspline_circle(31 * 16 + 5, 20 * 16 + 9, 5.1, 8)
    yield "B-spline circle r 60", bspline_circle(128 * 16, 100 * 16, 60.0, 64)
    yield "Bezier circle r 9.7", bezier_circle(200 * 16 + 3, 30 * 16 + 11, 9.7, 8)
    yield "Bezier circle r 31", bezier_circle(64 * 16, 120 * 16, 31.0, 32)
    yield "triangle", polygon([(40 * 16 + 3, 10 * 16), (45 * 16 + 9, 16 * 16 + 5), (38 * 16, 15 * 16 + 7)])
    yield "diamond", polygon([(150 * 16, 10 * 16), (155 * 16 + 7, 15 * 16 + 2),
                              (150 * 16, 20 * 16 + 1), (144 * 16 + 5, 15 * 16 + 2)])


def main():
    print(f"stepping {SEGMENTS} random segments, seed {SEED}")
    worst_point = point_deviation()
    failed = worst_point > POINT_BOUND_PX
    print(f"largest step point deviation {worst_point:.5f} px (bound {POINT_BOUND_PX:.5f})")

    print(f"{'shape':<24}{'exact px2':>12}{'drawn px2':>12}{'error':>10}{'per px':>9}")
    for name, records in shapes():
        exact = float(exact_area(records))
        drawn = drawn_area(records)
        per_length = abs(drawn - exact) / perimeter(records)
        print(f"{name:<24}{exact:12.4f}{drawn:12.4f}{drawn - exact:10.4f}{per_length:9.5f}")
        failed |= per_length > AREA_BOUND_PX2_PER_PX

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
