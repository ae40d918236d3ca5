#!/usr/bin/env python3
"""Reference model checks"""

import math
import sys
import traceback
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rasmodel import Rasterizer, encode_record, encode_config, encode_marker
from rasmodel import tile
from rasmodel.decoder import Decoder, KIND_CURVE

BSPLINE, BEZIER, CONFIG, MARKER = 0, 1, 2, 3
SIXTEENTH = 16
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# stimulus helpers

def line_records(start, end, longest=8 * SIXTEENTH):
    """Straight Bezier records from start to end, each at most 8 px long."""
    (xa, ya), (xb, yb) = start, end
    pieces = max(1, math.ceil(max(abs(xb - xa), abs(yb - ya)) / longest))
    records = []
    for index in range(pieces):
        x0 = xa + (xb - xa) * index // pieces
        y0 = ya + (yb - ya) * index // pieces
        x1 = xa + (xb - xa) * (index + 1) // pieces
        y1 = ya + (yb - ya) * (index + 1) // pieces
        records.append((BEZIER, encode_record([(x0, y0), (x0, y0), (x1, y1), (x1, y1)])))
    return records


def rectangle_records(left, top, right, bottom):
    """Clockwise rectangle in 1/16 px, horizontal edges included."""
    corners = [(left, top), (right, top), (right, bottom), (left, bottom)]
    records = []
    for index in range(4):
        records += line_records(corners[index], corners[(index + 1) % 4])
    return records


def bspline_loop(points):
    count = len(points)
    return [(BSPLINE, encode_record([points[(i + j) % count] for j in range(4)], bspline=True))
            for i in range(count)]


def circle_points(cx, cy, radius, count):
    """Control polygon with mirrored y so that every record is y-monotone."""
    half = count // 2
    points = []
    for i in range(half + 1):
        angle = math.pi * i / half
        x = round(radius * math.sin(angle) * SIXTEENTH)
        y = round(-radius * math.cos(angle) * SIXTEENTH)
        points.append((x, y))
    loop = points + [(-x, y) for x, y in reversed(points[1:-1])]
    return [(cx + x, cy + y) for x, y in loop]


def turned_points(cx, cy, radius, count):
    """Control polygon turned by half a step, so that records hold the y extremes."""
    points = []
    for i in range(count):
        angle = 2 * math.pi * (i + 0.5) / count
        points.append((cx + round(radius * math.cos(angle) * SIXTEENTH),
                       cy + round(radius * math.sin(angle) * SIXTEENTH)))
    return points


def expected_band(rectangles, band, gains):
    """Beats of one band for disjoint rectangles given in 1/16 px."""
    beats = []
    for strip in range(8):
        for row in range(band * 32, band * 32 + 32):
            beat = 0
            for pixel in range(32):
                column = strip * 32 + pixel
                covered = Fraction(0)
                for left, top, right, bottom in rectangles:
                    width = min(right, (column + 1) * 16) - max(left, column * 16)
                    height = min(bottom, (row + 1) * 16) - max(top, row * 16)
                    if width > 0 and height > 0:
                        covered += Fraction(width * height, 256)
                coverage = covered * 256
                assert coverage.denominator == 1
                beat |= ((int(coverage) * gains[strip]) >> 8) << (8 * pixel)
            beats.append(beat)
    return beats


def run(stream):
    model = Rasterizer()
    for record_type, data in stream:
        model.push(record_type, data)
    model.finish()
    return model


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"beat {index}: got {a:064x} want {b:064x}"
    return f"{len(got)} beats, want {len(want)}"


# known answers

@check
def tile_column_split():
    part = (960, 64, 1088, 141, 77 * 256 // 128, 0)
    doses, carry, area, cover = tile.finish_row([part], 0, 255, 0)
    assert area[3] == 38 * 64 and cover[3] == 38, (area[3], cover[3])
    assert area[4] == 39 * 448 and cover[4] == 39, (area[4], cover[4])
    assert carry == 77
    assert doses[:6] == [0, 0, 0, 3, 71, 76], doses[:6]
    assert doses[31] == 76


@check
def square_on_pixel_centres():
    square = (10 * 16 + 8, 10 * 16 + 8, 16 * 16 + 8, 16 * 16 + 8)
    model = run(rectangle_records(*square) + [(MARKER, encode_marker())])
    want = expected_band([square], 0, [255] * 8)
    assert model.beats == want, first_difference(model.beats, want)
    assert not model.stat_contract and model.stat_dropped == 0


@check
def square_on_fractions_across_strips():
    square = (30 * 16 + 4, 5 * 16 + 12, 35 * 16 + 12, 11 * 16 + 4)
    wide = (90 * 16 + 3, 20 * 16 + 13, 131 * 16 + 9, 27 * 16 + 1)
    model = run(rectangle_records(*square) + rectangle_records(*wide) + [(MARKER, 0)])
    want = expected_band([square, wide], 0, [255] * 8)
    assert model.beats == want, first_difference(model.beats, want)


@check
def curved_bezier_edges_split():
    # An edge that bulges out and back in x gives the same pixels as its chord
    # only where it stays inside one column, so compare the carries instead.
    stream = [(BEZIER, encode_record([(100 * 16, 40 * 16), (104 * 16, 42 * 16),
                                      (104 * 16, 46 * 16), (100 * 16, 48 * 16)])),
              (BEZIER, encode_record([(90 * 16, 48 * 16), (90 * 16, 40 * 16),
                                      (90 * 16, 40 * 16), (90 * 16, 40 * 16)]))]
    model = run(stream + [(MARKER, 0), (MARKER, 0)])
    for row in range(40, 48):
        assert model.row_carry[row] == 0, (row, model.row_carry[row])
    assert model.row_carry[48] == 0


@check
def bspline_contour_zero_carry():
    stream = bspline_loop(circle_points(100 * 16, 40 * 16, 20.3, 24))
    stream += bspline_loop(circle_points(200 * 16, 30 * 16, 9.7, 12))
    model = run(stream + [(MARKER, 0)] * 2)
    assert not model.stat_contract, "contour broke the contract"
    assert model.row_carry, "no rows rasterized"
    nonzero = {row: carry for row, carry in model.row_carry.items() if carry}
    assert not nonzero, nonzero
    assert any(beat for beat in model.beats), "contour drew nothing"


@check
def bspline_join_exact():
    decoder = Decoder()
    ends = []
    for record_type, data in bspline_loop(circle_points(100 * 16, 40 * 16, 20.3, 24)):
        beats, _ = decoder.push(record_type, data)
        top = (beats[0].cx[0], beats[0].cy[0])
        bottom = (beats[-1].cx[3], beats[-1].cy[3])
        ends.append((bottom, top) if beats[0].winding else (top, bottom))
    for index, (_, end) in enumerate(ends):
        start = ends[(index + 1) % len(ends)][0]
        assert end == start, (index, end, start)


def piece_ends(beats):
    """Start and end of each piece in input order, from its one or two curves."""
    ends = []
    index = 0
    while index < len(beats):
        group = [beats[index]]
        while not group[-1].last:
            index += 1
            group.append(beats[index])
        index += 1
        top = (group[0].cx[0], group[0].cy[0])
        bottom = (group[-1].cx[3], group[-1].cy[3])
        ends.append((bottom, top) if group[0].winding else (top, bottom))
    return ends


@check
def halved_contour_closed():
    decoder = Decoder()
    count = 0
    ends = []
    for record_type, data in bspline_loop(turned_points(120 * 16, 100 * 16, 70.0, 10)):
        beats, dropped = decoder.push(record_type, data)
        assert not dropped
        pieces = piece_ends(beats)
        count += len(pieces)
        ends += pieces
    assert count > 10, count
    for index, (_, end) in enumerate(ends):
        start = ends[(index + 1) % len(ends)][0]
        assert end == start, (index, end, start)


@check
def halved_contour_zero_carry():
    stream = bspline_loop(turned_points(100 * 16, 60 * 16, 5.3, 8))
    stream += bspline_loop(turned_points(128 * 16, 120 * 16, 90.0, 12))
    model = run(stream + [(MARKER, 0)] * 7)
    assert not model.stat_contract and model.stat_dropped == 0
    nonzero = {row: carry for row, carry in model.row_carry.items() if carry}
    assert not nonzero, nonzero
    assert any(beat for beat in model.beats), "contour drew nothing"


@check
def halving_pieces_bounded():
    import random
    from rasmodel import decoder as decoding
    rng = random.Random(91)
    most = 0
    for _ in range(3000):
        corners = [rng.choice([0, 65536]) for _ in range(4)]
        points = [(x if rng.random() < 0.7 else rng.randrange(65537), rng.randrange(65536))
                  for x in corners]
        if decoding.is_horizontal(points):
            continue
        pieces = decoding.halve_record(points)
        most = max(most, len(pieces))
        for piece, depth, chord in pieces:
            assert depth <= decoding.HALVE_DEPTH
            ys = [y for _, y in piece]
            assert decoding.is_monotone(ys)
            for axis in (0, 1):
                values = [point[axis] for point in piece]
                assert decoding.largest_move(values) <= decoding.SPAN_LIMIT
    assert most <= decoding.PIECE_LIMIT, most


@check
def gain_per_band():
    shape = (70 * 16 + 4, 10 * 16 + 8, 100 * 16 + 12, 70 * 16 + 8)
    stream = rectangle_records(*shape)
    stream += [(CONFIG, encode_config(100, tile=2)), (MARKER, 0),
               (CONFIG, encode_config(50)), (CONFIG, encode_config(200, tile=3)),
               (MARKER, 0), (MARKER, 0)]
    model = run(stream)
    first = [255, 255, 100, 255, 255, 255, 255, 255]
    later = [50, 50, 50, 200, 50, 50, 50, 50]
    want = (expected_band([shape], 0, first) + expected_band([shape], 1, later)
            + expected_band([shape], 2, later))
    assert len(model.beats) == 768
    assert model.beats == want, first_difference(model.beats, want)


@check
def gain_after_last_marker_unused():
    shape = (4 * 16, 4 * 16, 8 * 16, 8 * 16)
    model = run(rectangle_records(*shape) + [(MARKER, 0), (CONFIG, encode_config(7))])
    assert model.beats == expected_band([shape], 0, [255] * 8)


@check
def overflow_drops_to_marker():
    stream = []
    shapes = []
    for index in range(256):
        left = (2 * (index % 64)) * 16 + 8
        top = (4 * (index // 64) + 1) * 16
        shape = (left, top, left + 16, top + 16)
        shapes.append(shape)
        stream += [r for r in rectangle_records(*shape) if r[0] == BEZIER and
                   encode_record_is_vertical(r[1])]
    assert len(stream) == 512
    lost = (200 * 16, 20 * 16, 204 * 16, 24 * 16)
    stream += [r for r in rectangle_records(*lost) if encode_record_is_vertical(r[1])]
    stream += [(BEZIER, encode_record([(210 * 16, 20 * 16)] * 2 + [(210 * 16, 22 * 16)] * 2))]
    stream += [(CONFIG, encode_config(128, tile=0)), (MARKER, 0)]
    kept = (200 * 16, 40 * 16, 204 * 16, 44 * 16)
    stream += rectangle_records(*kept) + [(MARKER, 0)]
    model = run(stream)
    assert model.stat_overflow
    assert not model.stat_contract
    assert model.stat_dropped == 3, model.stat_dropped
    gains = [128] + [255] * 7
    want = expected_band(shapes, 0, gains) + expected_band([kept], 1, [128] + [255] * 7)
    assert model.beats == want, first_difference(model.beats, want)


def encode_record_is_vertical(word):
    return (word & 0xFFFF) == ((word >> 96) & 0xFFFF)


@check
def capacity_freed_by_marker():
    stream = []
    for index in range(300):
        x = (index % 250) * 16 + 8
        top = (index // 250) * 16 + 2 * 16
        stream.append((BEZIER, encode_record([(x, top)] * 2 + [(x, top + 8)] * 2)))
    stream.append((MARKER, 0))
    for index in range(300):
        x = (index % 250) * 16 + 8
        top = 40 * 16 + (index // 250) * 16
        stream.append((BEZIER, encode_record([(x, top)] * 2 + [(x, top + 8)] * 2)))
    model = run(stream)
    assert not model.stat_overflow, "entries of a marked band were not freed"
    assert model.stat_dropped == 0


@check
def split_record_needs_two_entries():
    def edge(x, top, length):
        return (BEZIER, encode_record([(x, top)] * 2 + [(x, top + length)] * 2))
    stream = [edge(x * 16 + 8, 16, 8) for x in range(250)]
    stream += [edge(x * 16 + 8, 48, 8) for x in range(250)]
    stream += [edge(x * 16 + 8, 64, 100) for x in range(5)]
    stream += [edge(8, 200, 8), edge(40, 240, 100)]
    model = run(stream)
    assert model.stat_overflow and model.stat_dropped == 1, model.stat_dropped
    assert model.row_parts.get(12) and not model.row_parts.get(15)


@check
def horizontal_record_not_counted():
    model = run([(BEZIER, encode_record([(16, 80), (30, 80), (60, 80), (90, 80)])),
                 (BSPLINE, encode_record([(-16, 80), (3000, 80), (60, 80), (90, 80)])),
                 (MARKER, 0)])
    assert model.stat_dropped == 0 and not model.stat_contract
    assert not model.row_parts
    assert not any(model.beats)


@check
def contract_violations_counted():
    def record(points, record_type=BEZIER):
        return (record_type, encode_record(points))
    violations = [
        record([(-16, 16), (0, 20), (0, 24), (0, 32)]),
        record([(4096, 16), (4097, 20), (4097, 24), (4097, 32)]),
        record([(16, 16), (16, -1), (16, 30), (16, 48)]),
        record([(16, 16), (16, 256 * 16), (16, 30), (16, 48)]),
        record([(16, 256 * 16), (16, 256 * 16), (16, 257 * 16), (16, 257 * 16)]),
        (CONFIG, encode_config(9, tile=1, register=2)),
        (CONFIG, encode_config(9, tile=9)),
    ]
    model = run(violations)
    assert model.stat_contract
    assert model.stat_dropped == len(violations), model.stat_dropped

    # a record above the open band
    model = run([(MARKER, 0), record([(16, 16), (16, 16), (16, 40), (16, 40)])])
    assert model.stat_contract and model.stat_dropped == 1

    # rows on both sides of the frame's end while the window wraps
    stream = [(MARKER, 0)] * 60
    stream.append(record([(16, 2040 * 16), (16, 2040 * 16), (16, 16), (16, 16)]))
    model = run(stream)
    assert model.stat_contract and model.stat_dropped == 1


@check
def wide_and_bent_records_drawn():
    def record(points, record_type=BEZIER):
        return (record_type, encode_record(points))
    accepted = [
        record([(16, 16), (16, 40), (16, 30), (16, 48)]),
        record([(16, 16), (16, 16), (16, 16 + 129), (16, 16 + 129)]),
        record([(16, 16), (16 + 129, 16), (16 + 129, 20), (16, 20)]),
        record([(0, 0), (4096, 4095), (0, 4095), (4096, 0)]),
        record([(-16000, -3000), (4000, 2000), (100, 2000), (20000, -3000)], BSPLINE),
    ]
    model = run(accepted)
    assert not model.stat_contract and model.stat_dropped == 0
    assert model.row_parts.get(1) and model.row_parts.get(191)


@check
def record_in_window_accepted():
    edge = [(16, 255 * 16 + 4), (16, 255 * 16 + 4), (16, 255 * 16 + 12), (16, 255 * 16 + 12)]
    model = run([(BEZIER, encode_record(edge))])
    assert not model.stat_contract
    assert 255 in model.row_parts


@check
def record_leaving_window_dropped():
    edge = [(16, 255 * 16 + 4), (16, 255 * 16 + 4), (16, 256 * 16 + 4), (16, 256 * 16 + 4)]
    model = run([(BEZIER, encode_record(edge))])
    assert model.stat_contract and model.stat_dropped == 1


@check
def dropped_count_saturates():
    model = run([(CONFIG, encode_config(1, register=0))] * 300)
    assert model.stat_dropped == 255


@check
def frame_wrap():
    shape = (3 * 16 + 8, 10 * 16, 6 * 16, 12 * 16 + 8)
    stream = [(MARKER, 0)] * 64 + rectangle_records(*shape) + [(MARKER, 0)]
    model = run(stream)
    assert not model.stat_contract
    assert len(model.beats) == 65 * 256
    assert not any(model.beats[:64 * 256])
    assert model.beats[64 * 256:] == expected_band([shape], 0, [255] * 8)


@check
def band_order_and_empty_bands():
    shape = (250 * 16, 33 * 16, 252 * 16, 34 * 16)
    model = run(rectangle_records(*shape) + [(MARKER, 0)] * 3)
    assert len(model.beats) == 768
    band = model.beats[256:512]
    assert band[7 * 32 + 1] and not any(band[:7 * 32 + 1]) and not any(band[7 * 32 + 2:])
    assert band[7 * 32 + 1] & 0xFF == 0 and (band[7 * 32 + 1] >> (8 * 26)) & 0xFF == 255


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"{function.__name__}: FAIL")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"{function.__name__}: pass")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
