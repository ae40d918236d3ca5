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

# Each axis of a step point is floored at most four times by less than one
# LSB (T1 or none, T2, T3 when split, T4), all toward minus infinity. A chord
# piece also leaves its curve by at most 3/4 of its second differences, which
# are at most 1/2 LSB at the depth where chords are taken.
CHORD_BOUND_LSB = 0.375
POINT_BOUND_PX = (4 + CHORD_BOUND_LSB) * math.sqrt(2) / 256

# The stepped outline lies within the point bound plus the chord sagitta of a
# sub-pixel step, and each boundary pixel loses less than 1/256 px2 to T8.
AREA_BOUND_PX2_PER_PX = 0.03

SEED = 20260
SEGMENTS = 4000
LARGE_SEGMENTS = 1500

# A Bezier record with a piece that is still not y-monotone at depth 9 and whose
# chord is not horizontal, found by a search over small bent records
CHORD_RECORDS = [[(1451, 1007), (1677, 1019), (1025, 1013), (1366, 1016)]]
CURVE_SAMPLES = 256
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


def exact_piece(control, start, depth):
    """Exact control points of the curve between t = start and start + 2^-depth."""
    piece = control
    low = Fraction(0)
    for level in range(1, depth + 1):
        left, right = exact_halves(piece)
        if start >= low + Fraction(1, 1 << level):
            low += Fraction(1, 1 << level)
            piece = right
        else:
            piece = left
    return piece


def bezier_point(control, t):
    s = 1 - t
    weights = (s * s * s, 3 * s * s * t, 3 * s * t * t, t * t * t)
    return (sum(w * p[0] for w, p in zip(weights, control)),
            sum(w * p[1] for w, p in zip(weights, control)))


def stepped_curves(record_type, points):
    """Block curves of one record with the exact curves they stand for.

    Each entry is (curve, exact control points, chord), where a chord curve
    follows its exact curve only as a set, not by parameter.
    """
    control = decoder.widen(record_type, points)
    exact = exact_controls(record_type, points)
    if decoder.is_horizontal(control):
        return []
    assert decoder.meets_contract(control, 0), points
    result = []
    start = Fraction(0)
    for piece, depth, chord in decoder.halve_record(control):
        piece_exact = exact_piece(exact, start, depth)
        start += Fraction(1, 1 << depth)
        if decoder.is_horizontal(piece):
            continue
        piece, winding = decoder.orient(piece)
        if winding:
            piece_exact = list(reversed(piece_exact))
        block = decoder.record_curves(piece)
        exacts = [piece_exact] if len(block) == 1 else list(exact_halves(piece_exact))
        if chord:
            exacts = [piece_exact] * len(block)
        for (c, k), e in zip(block, exacts):
            result.append((curves.Curve(tuple(p[0] for p in c), tuple(p[1] for p in c), k, winding),
                           e, chord))
    assert start == 1
    return result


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


def random_large_points(rng, record_type):
    """Points anywhere in the frame and the window, in any order."""
    span = rng.choice([16, 200, 1000, 4095])
    left = rng.randrange(0, 4096 - span)
    top = rng.randrange(0, 4096 - span)
    return [(left + rng.randrange(span + 1), top + rng.randrange(span + 1)) for _ in range(4)]


def distance_to_curve(point, control):
    """Distance in LSB from a point to a curve, over a fine polyline of it."""
    samples = [tuple(map(float, bezier_point(control, Fraction(j, CURVE_SAMPLES))))
               for j in range(CURVE_SAMPLES + 1)]
    px, py = point
    best = math.inf
    for (ax, ay), (bx, by) in zip(samples, samples[1:]):
        dx, dy = bx - ax, by - ay
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else min(1.0, max(0.0, ((px - ax) * dx + (py - ay) * dy) / length))
        best = min(best, math.hypot(px - ax - t * dx, py - ay - t * dy))
    return best


def point_deviation():
    """Largest step point deviation of ordinary records and of large ones."""
    rng = random.Random(SEED)
    worst = {"ordinary": 0.0, "large": 0.0, "chord": 0.0}
    pieces = []
    chords = 0
    records = []
    for index in range(SEGMENTS + LARGE_SEGMENTS):
        record_type = TYPE_BSPLINE if index % 2 == 0 else TYPE_BEZIER
        large = index >= SEGMENTS
        maker = random_large_points if large else random_points
        records.append((record_type, maker(rng, record_type), large))
    records += [(TYPE_BEZIER, points, True) for points in CHORD_RECORDS]
    for record_type, points, large in records:
        blocks = stepped_curves(record_type, points)
        if large:
            pieces.append(len(blocks))
        for curve, exact, chord in blocks:
            chords += chord
            steps = 1 << curve.k
            for j, (x, y) in enumerate(curves.step_points(curve)):
                if chord:
                    error = distance_to_curve((x, y), exact)
                    worst["chord"] = max(worst["chord"], error / 256)
                else:
                    ex, ey = bezier_point(exact, Fraction(j, steps))
                    error = math.hypot(float(x - ex), float(y - ey))
                key = "large" if large else "ordinary"
                worst[key] = max(worst[key], error / 256)
    return worst, pieces, chords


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


def turned_bspline_circle(cx, cy, radius, count):
    """Control polygon turned by half a step, so that records hold the y extremes."""
    points = []
    for i in range(count):
        angle = 2 * math.pi * (i + 0.5) / count
        points.append((cx + round(radius * math.cos(angle) * SIXTEENTH),
                       cy + round(radius * math.sin(angle) * SIXTEENTH)))
    return [(TYPE_BSPLINE, [points[(i + j) % count] for j in range(4)]) for i in range(count)]


def bezier_circle(cx, cy, radius, count, phase=0.0):
    """Arcs of a circle, each from one shared rounded end to the next."""
    reach = 4 / 3 * math.tan(math.pi / (2 * count)) * radius
    ends = []
    tangents = []
    for i in range(count):
        angle = 2 * math.pi * (i + phase) / count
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
    yield "turned B-spline circle r 5.1", turned_bspline_circle(60 * 16 + 5, 30 * 16 + 9, 5.1, 8)
    yield "turned B-spline circle r 90", turned_bspline_circle(128 * 16, 120 * 16, 90.0, 12)
    yield "turned Bezier circle r 9.7", bezier_circle(220 * 16 + 3, 60 * 16 + 11, 9.7, 8, 0.5)
    yield "Bezier circle r 100, 4 arcs", bezier_circle(128 * 16, 128 * 16, 100.0, 4, 0.5)
    yield "triangle", polygon([(40 * 16 + 3, 10 * 16), (45 * 16 + 9, 16 * 16 + 5), (38 * 16, 15 * 16 + 7)])
    yield "diamond", polygon([(150 * 16, 10 * 16), (155 * 16 + 7, 15 * 16 + 2),
                              (150 * 16, 20 * 16 + 1), (144 * 16 + 5, 15 * 16 + 2)])


def main():
    print(f"stepping {SEGMENTS} ordinary and {LARGE_SEGMENTS + len(CHORD_RECORDS)} large records, seed {SEED}")
    worst, pieces, chords = point_deviation()
    worst_point = max(worst.values())
    failed = worst_point > POINT_BOUND_PX
    print(f"largest step point deviation {worst['ordinary']:.5f} px on ordinary records, "
          f"{worst['large']:.5f} px on large ones, {worst['chord']:.5f} px on {chords} chord curves "
          f"(bound {POINT_BOUND_PX:.5f})")
    print(f"curves of a large record: mean {sum(pieces) / len(pieces):.2f}, most {max(pieces)}")

    print(f"{'shape':<28}{'exact px2':>12}{'drawn px2':>12}{'error':>10}{'per px':>9}{'curves':>8}")
    for name, records in shapes():
        exact = float(exact_area(records))
        drawn = drawn_area(records)
        per_length = abs(drawn - exact) / perimeter(records)
        count = sum(len(stepped_curves(*record)) for record in records)
        print(f"{name:<28}{exact:12.4f}{drawn:12.4f}{drawn - exact:10.4f}{per_length:9.5f}{count:8d}")
        failed |= per_length > AREA_BOUND_PX2_PER_PX

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
