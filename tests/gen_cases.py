#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import math
import random
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from rasmodel import Rasterizer, encode_record, encode_config, encode_marker  # noqa: E402
from rasmodel import curves as model_curves  # noqa: E402
from rasmodel import decoder as model_decoder  # noqa: E402
from rasmodel import tile as model_tile  # noqa: E402

CASES = ROOT / "tests" / "cases"

BSPLINE = 0
BEZIER = 1
CONFIG = 2
MARKER = 3

OP_BEAT = 0
OP_IDLE = 1
OP_SYNC = 2
OP_END = 3
OP_REPEAT = 4
OP_EXPECT = 5
NO_BOUND = 0xFFFF

TRIGGER_NONE = 0
TRIGGER_OUTPUT = 1
TRIGGER_INPUT = 2

STALL_NONE = 0
STALL_RANDOM = 1
STALL_BURST = 2
STALL_PERIODIC = 3
STALL_LONG = 4

FIGURE_NONE = 0
FIGURE_WORKLOAD = 1
FIGURE_DR1 = 2
FIGURE_DR3 = 3
FIGURE_DR5 = 4
FIGURE_PACED = 6
FIGURE_UNEVEN = 7

BAND_ROWS = 32
BAND_BEATS = 256
FRAME_BANDS = 64
PARAM_WORDS = 64
SEGMENT_BASE = 32
SEGMENT_WORDS = 6
STALL_BASE = 18
SECOND_WINDOW_BASE = 26
PHASE_OFFSET = 29
STEADY_WINDOW_BASE = 30
THIRD_WINDOW_BASE = 56
FOURTH_WINDOW_BASE = 59
TIMED_BANDS_BASE = 62
STALL_SLOTS = 8
MAX_SEGMENTS = 4
INPUT_DEPTH = 16384
BEAT_DEPTH = 8192
ORDER_DEPTH = 16384
MAX_REPEAT = 0xFFFF
SPREAD_LEAD = 5
PACED_CYCLES = 288
PACED_WAIT = 64


def fixed(value):
    """Coordinate in px to 1/16 px."""
    return int(math.floor(value * 16 + 0.5))


class Record:
    def __init__(self, kind, points):
        self.kind = kind
        self.points = [(int(x), int(y)) for x, y in points]

    @property
    def control(self):
        return model_decoder.widen(self.kind, self.points)

    def oriented(self):
        return model_decoder.orient(self.control)

    @property
    def start_row(self):
        control, _ = self.oriented()
        return control[0][1] >> 8

    def valid(self):
        """In the contract and ordinary: y-monotone and within 8 px on each
        axis, so that the decoder sends it on whole."""
        control = self.control
        if model_decoder.is_horizontal(control):
            return True
        if not model_decoder.meets_contract(control, self.start_row // BAND_ROWS):
            return False
        control, _ = model_decoder.orient(control)
        xs = [x for x, _ in control]
        ys = [y for _, y in control]
        return (ys == sorted(ys) and max(xs) - min(xs) <= model_decoder.SPAN_LIMIT
                and max(ys) - min(ys) <= model_decoder.SPAN_LIMIT)

    def curves(self):
        """The curves that the decoder makes of the record, in stream order."""
        control = self.control
        if model_decoder.is_horizontal(control):
            return []
        curves = []
        for points, _, _ in model_decoder.halve_record(control):
            if model_decoder.is_horizontal(points):
                continue
            points, winding = model_decoder.orient(points)
            for curve, k in model_decoder.record_curves(points):
                curves.append(model_curves.Curve(tuple(x for x, _ in curve), tuple(y for _, y in curve),
                                                 k, winding))
        return curves

    def word(self):
        return encode_record(self.points)


def shift_record(kind, data, shift):
    """Move every point of a record word down by shift (1/16 px)."""
    if kind not in (BSPLINE, BEZIER):
        return data
    for index in range(4):
        position = 32 * index + 16
        y = ((data >> position) + shift) & 0xFFFF
        data = (data & ~(0xFFFF << position)) | (y << position)
    return data


# Shapes

def line(start, end):
    """Straight Bezier record between two points in px.

    The inner points sit a rounded third in from each end, so the midpoint
    of the curve stays exact.
    """
    x0, y0 = fixed(start[0]), fixed(start[1])
    x3, y3 = fixed(end[0]), fixed(end[1])
    third_x = int(round((x3 - x0) / 3))
    third_y = int(round((y3 - y0) / 3))
    points = [(x0, y0), (x0 + third_x, y0 + third_y), (x3 - third_x, y3 - third_y), (x3, y3)]
    return Record(BEZIER, points)


def edge(start, end, cuts):
    """Straight edge cut at the given y values, in contour order."""
    (xa, ya), (xb, yb) = start, end
    low, high = min(ya, yb), max(ya, yb)
    levels = sorted({low, high, *[y for y in cuts if low < y < high]})
    if ya > yb:
        levels.reverse()
    records = []
    for y0, y1 in zip(levels, levels[1:]):
        x0 = xa + (xb - xa) * (y0 - ya) / (yb - ya)
        x1 = xa + (xb - xa) * (y1 - ya) / (yb - ya)

        # Split shallow pieces so that each spans at most 7.5 px in x.
        parts = max(1, math.ceil(abs(x1 - x0) / 7.5))
        for part in range(parts):
            start_x = x0 + (x1 - x0) * part / parts
            end_x = x0 + (x1 - x0) * (part + 1) / parts
            start_y = y0 + (y1 - y0) * part / parts
            end_y = y0 + (y1 - y0) * (part + 1) / parts
            records.append(line((start_x, start_y), (end_x, end_y)))
    return records


def even_cuts(low, high, step, offset=0.0):
    first = math.floor((low - offset) / step) * step + offset
    return [first + step * index for index in range(int((high - low) / step) + 2)]


def polygon(vertices, cuts=None, step=6.0, reverse=False):
    """Closed polygon; edges are cut at cuts, or every step px."""
    if reverse:
        vertices = list(reversed(vertices))
    ys = [y for _, y in vertices]
    if cuts is None:
        cuts = even_cuts(min(ys), max(ys), step, offset=min(ys))
    records = []
    for index, start in enumerate(vertices):
        end = vertices[(index + 1) % len(vertices)]
        if start[1] == end[1]:
            continue
        records.extend(edge(start, end, cuts))
    return records


def rectangle(left, top, right, bottom, cuts=None, step=6.0, reverse=False):
    return polygon([(left, top), (right, top), (right, bottom), (left, bottom)],
                   cuts=cuts, step=step, reverse=reverse)


def row_rectangle(left, top, right, bottom, slant=0.0):
    """Rectangle whose side edges are one-row cubics, in row order."""
    records = []
    for row in range(int(top), int(bottom)):
        shift0 = slant * (row - top)
        shift1 = slant * (row + 1 - top)
        records.append(line((left + shift1, row + 1), (left + shift0, row)))
        records.append(line((right + shift0, row), (right + shift1, row + 1)))
    return records


def half_row_rectangle(left, top, right, bottom):
    """Rectangle whose side edges change segment at every half row."""
    levels = [top] + [row + 0.5 for row in range(int(top), int(bottom))] + [bottom]
    records = []
    for y0, y1 in zip(levels, levels[1:]):
        records.append(line((left, y1), (left, y0)))
        records.append(line((right, y0), (right, y1)))
    return records


def hole(center_x, center_y, full=17, diagonal=11):
    """Contact hole as an eight-point B-spline with joints at the poles.

    The default control points, in 1/16 px, put every joint 15/16 px from
    the centre.
    """
    cx, cy = fixed(center_x), fixed(center_y)
    control = [(cx + full, cy), (cx + diagonal, cy + diagonal), (cx, cy + full),
               (cx - diagonal, cy + diagonal), (cx - full, cy), (cx - diagonal, cy - diagonal),
               (cx, cy - full), (cx + diagonal, cy - diagonal)]
    return [Record(BSPLINE, [control[(index + offset) % 8] for offset in range(4)])
            for index in range(8)]


def blob(center_x, top, profile, spacing, bspline=True):
    """Left-right symmetric blob from a list of half widths."""
    levels = [top + spacing * index for index in range(len(profile))]
    left = [(center_x - width, y) for width, y in zip(profile, levels)]
    right = [(center_x + width, y) for width, y in zip(profile, levels)]
    if bspline:
        return blob_bspline(left, right)
    return blob_bezier(left, right)


def blob_bspline(left, right):
    records = []
    for side, upward in ((left, True), (right, False)):
        control = [(fixed(x), fixed(y)) for x, y in side]
        control = [control[0]] * 2 + control + [control[-1]] * 2
        pieces = [Record(BSPLINE, control[index:index + 4]) for index in range(len(control) - 3)]
        if upward:
            pieces = [Record(BSPLINE, list(reversed(piece.points))) for piece in reversed(pieces)]
        records.append(pieces)
    return pair_sides(records[0], records[1])


def blob_bezier(left, right):
    records = []
    for side, upward in ((left, True), (right, False)):
        pieces = []
        for index in range(len(side) - 1):
            before = side[max(index - 1, 0)]
            start = side[index]
            end = side[index + 1]
            after = side[min(index + 2, len(side) - 1)]
            handle0 = (start[0] + (end[0] - before[0]) / 6, start[1] + (end[1] - before[1]) / 6)
            handle1 = (end[0] - (after[0] - start[0]) / 6, end[1] - (after[1] - start[1]) / 6)
            ys = sorted([min(max(handle0[1], start[1]), end[1]), min(max(handle1[1], start[1]), end[1])])
            points = [start, (handle0[0], ys[0]), (handle1[0], ys[1]), end]
            piece = Record(BEZIER, [(fixed(x), fixed(y)) for x, y in points])
            pieces.append(piece)
        if upward:
            pieces = [Record(BEZIER, list(reversed(piece.points))) for piece in reversed(pieces)]
        records.append(pieces)
    return pair_sides(records[0], records[1])


def pair_sides(left, right):
    """Interleave mirrored sides so that both start each row together."""
    records = []
    for left_piece, right_piece in zip(reversed(left), right):
        records.extend([left_piece, right_piece])
    return records


def diamond(center_x, top, half_width, height):
    """Small curved diamond of two records."""
    left = Record(BEZIER, [(fixed(center_x), fixed(top + height)),
                           (fixed(center_x - half_width), fixed(top + height / 2)),
                           (fixed(center_x - half_width), fixed(top + height / 2)),
                           (fixed(center_x), fixed(top))])
    right = Record(BEZIER, [(fixed(center_x), fixed(top)),
                            (fixed(center_x + half_width), fixed(top + height / 2)),
                            (fixed(center_x + half_width), fixed(top + height / 2)),
                            (fixed(center_x), fixed(top + height))])
    return [left, right]


# Stream and expected output

class Segment:
    def __init__(self, first_entry):
        self.first_entry = first_entry
        self.model = Rasterizer()
        self.trigger = TRIGGER_NONE
        self.trigger_value = 0
        self.reset_cycles = 0
        self.beats = []
        self.inputs = 0


class Stream:
    def __init__(self, name):
        self.name = name
        self.entries = []
        self.segments = [Segment(0)]

    @property
    def model(self):
        return self.segments[-1].model

    def beat(self, kind, data):
        self.entries.append((OP_BEAT, kind, data))
        self.segments[-1].inputs += 1
        self.model.push(kind, data)

    def record(self, record):
        self.beat(record.kind, record.word())

    def records(self, records):
        for record in records:
            self.record(record)

    def config(self, gain, tile=None, register=1, extra=0):
        self.beat(CONFIG, encode_config(gain, tile, register) | extra)

    def marker(self, extra=0):
        self.beat(MARKER, encode_marker() | extra)

    def idle(self, cycles):
        self.entries.append((OP_IDLE, 0, cycles))

    def repeat(self, length, count, shift):
        """Send the last length entries count more times, each shift lower.

        The shift is in 1/16 px and applies to the y of every record point.
        A repeat right after an equal one extends it.
        """
        op, _, data = self.entries[-1]
        if op == OP_REPEAT and data & 0xFFFF == length and data >> 32 == shift:
            first = (data >> 16) & 0xFFFF
            self.entries[-1] = (OP_REPEAT, 0, data + (count << 16))
            block = self.entries[-1 - length:-1]
        else:
            first = 0
            block = self.entries[-length:]
            if any(entry[0] == OP_REPEAT for entry in block):
                raise ValueError("a repeated block holds a repeat")
            self.entries.append((OP_REPEAT, 0, length | (count << 16) | (shift << 32)))
        for copy in range(first + 1, first + count + 1):
            for op, kind, data in block:
                if op == OP_BEAT:
                    self.segments[-1].inputs += 1
                    self.model.push(kind, shift_record(kind, data, copy * shift))

    def sync(self, beats):
        self.entries.append((OP_SYNC, 0, beats))

    def expect(self, first=0, last=NO_BOUND):
        """The next item must be taken once first to last beats are out."""
        self.entries.append((OP_EXPECT, 0, first | (last << 16)))

    def _close(self):
        self.entries.append((OP_END, 0, 0))
        segment = self.segments[-1]
        segment.model.finish()
        segment.beats = list(segment.model.beats)

    def reset(self, trigger, value, cycles):
        segment = self.segments[-1]
        segment.trigger = trigger
        segment.trigger_value = value
        segment.reset_cycles = cycles
        self._close()
        self.segments.append(Segment(len(self.entries)))

    def close(self):
        self._close()


class Scene:
    """Records grouped by the absolute band of their start row."""

    def __init__(self):
        self.bands = {}

    def add(self, records, frame=0):
        for record in records:
            if not record.valid():
                raise ValueError(f"record out of contract: {record.points}")
            band = frame * FRAME_BANDS + record.start_row // BAND_ROWS
            self.bands.setdefault(band, []).append(record)

    def emit(self, stream, bands, pace=0, rng=None, last=None, close=True):
        """Send each band's records in row order, then its marker, and return
        the records in the order sent.

        With pace set, idle cycles spread each band over that many cycles. A
        band that repeats the one before it one band lower is sent as a
        repeat of its entries.
        """
        previous = None
        sent = []
        for band in bands:
            records = sorted(self.bands.get(band, []), key=lambda record: record.start_row)
            if rng is not None:
                rng.shuffle(records)
            if last is not None:
                records.extend(last.pop(band, []))
            sent.extend(records)
            signature = [(record.kind, record.points) for record in records]
            if previous is not None and close and signature == previous[0]:
                stream.repeat(previous[1], 1, BAND_ROWS * 16)
                previous = ([(kind, [(x, y + BAND_ROWS * 16) for x, y in points])
                             for kind, points in signature], previous[1])
                continue

            first = len(stream.entries)
            spare = max(pace - len(records) - 1, 0)
            for index, record in enumerate(records):
                stream.record(record)
                if spare:
                    gap = spare * (index + 1) // len(records) - spare * index // len(records)
                    if gap:
                        stream.idle(gap)
            if spare and not records:
                stream.idle(spare)
            if close:
                stream.marker()
            shifted = [(kind, [(x, y + BAND_ROWS * 16) for x, y in points]) for kind, points in signature]
            previous = (shifted, len(stream.entries) - first) if close and rng is None else None
        return sent


def engine_load(scene, bands):
    """Worst lane beats and pool accesses of one engine in any row."""
    counts = {}
    visits = {}
    for band in bands:
        for record in scene.bands.get(band, []):
            for curve in record.curves():
                row_counts = counts.setdefault(curve.start_row, [0, 0])
                pool = 0 if row_counts[0] <= row_counts[1] else 1
                row_counts[pool] += 1
                for row in range(curve.start_row, curve.end_row + 1):
                    entry = visits.setdefault(row, [[0, 0], [0, 0], [0, 0]])
                    entry[0][pool] += 1
                    if row < curve.end_row:
                        entry[1][pool] += 1
                for row, _ in model_curves.curve_parts(curve):
                    visits.setdefault(row, [[0, 0], [0, 0], [0, 0]])[2][pool] += 1
    lane = max((max(entry[2]) for entry in visits.values()), default=0)
    access = max((max(entry[0][pool] + entry[1][pool] for pool in (0, 1))
                  for entry in visits.values()), default=0)
    steps = max((sum(entry[2]) for entry in visits.values()), default=0)
    return steps, lane, access


def assign_pools(records, previous):
    """Curves of records in stream order with the pool that the insertion
    rule gives each: the pool with the lower count for the start row, or on a
    tie the pool that did not take the previous curve. previous is the pool
    of the curve inserted before the first record. No pool runs full here."""
    counts = {}
    placed = []
    for record in records:
        for curve in record.curves():
            row_counts = counts.setdefault(curve.start_row, [0, 0])
            if row_counts[0] != row_counts[1]:
                pool = 0 if row_counts[0] < row_counts[1] else 1
            else:
                pool = 1 - previous
            row_counts[pool] += 1
            previous = pool
            placed.append((curve, pool))
    return placed


def pool_rows(placed):
    """Lane beats and continuing curves of each pool, by row."""
    rows = {}
    for curve, pool in placed:
        for row, _ in model_curves.curve_parts(curve):
            rows.setdefault(row, [[0, 0], [0, 0]])[0][pool] += 1
        for row in range(curve.start_row, curve.end_row):
            rows.setdefault(row, [[0, 0], [0, 0]])[1][pool] += 1
    return rows


# Closed contours

def row_doses(beats, row):
    """The 256 doses of one row, from beats in band, strip and row order."""
    band, offset = divmod(row, BAND_ROWS)
    doses = []
    for strip in range(8):
        beat = beats[band * BAND_BEATS + strip * BAND_ROWS + offset]
        doses.extend((beat >> (8 * pixel)) & 0xFF for pixel in range(32))
    return doses


def open_rows(model, beats):
    """Rows whose cover does not sum to zero, or that have dose east of every part.

    Each item is (row, carry out of tile 7, first dosed column east of the
    rightmost part, or None). A part on the frame's east edge lies in no tile,
    so its row keeps a carry.
    """
    found = []
    for row in range(len(beats) // BAND_BEATS * BAND_ROWS):
        parts = model.row_parts.get(row, [])
        rightmost = max((max(part[0], part[2]) for part in parts), default=-256)
        east = rightmost // 256 + 1
        doses = row_doses(beats, row)
        dosed = next((column for column in range(max(east, 0), 256) if doses[column]), None)
        carry = model.row_carry.get(row, 0) if rightmost < 256 * 256 else 0
        if carry or dosed is not None:
            found.append((row, carry, dosed))
    return found


def check_closed(case):
    """Every row of a case made of closed contours has zero carry and no dose east."""
    rows = 0
    for segment in case.stream.segments:
        found = open_rows(segment.model, segment.beats)
        if found:
            row, carry, dosed = found[0]
            raise ValueError(f"{case.name}: {len(found)} open rows, first row {row} "
                             f"with carry {carry} and dose from column {dosed}")
        rows += len(segment.beats) // BAND_BEATS * BAND_ROWS
    print(f"    {rows} rows closed: zero carry out of tile 7 and no dose east of the shapes")


# Case files

class Case:
    def __init__(self, name, stream):
        self.name = name
        self.stream = stream
        self.gap_chance = 0
        self.gap_seed = 1
        self.stalls = [(STALL_NONE, 0, 1)]
        self.phase_beats = 1 << 20
        self.phase_offset = 0
        self.figure = FIGURE_NONE
        self.window = (0, 0)
        self.second_figure = FIGURE_NONE
        self.second_window = (0, 0)
        self.steady_window = (0, 0)
        self.third_figure = FIGURE_NONE
        self.third_window = (0, 0)
        self.fourth_figure = FIGURE_NONE
        self.fourth_window = (0, 0)
        self.timed_bands = None
        self.closed = False
        self.cmap_pattern = 0
        self.cmap_seed = 1
        self.status = None

    def write(self):
        """Write input.hex, beats.hex, order.hex and params.hex.

        An input entry holds the operation in bits 135:132, the item type in
        129:128 and the item word or the operation's count below. beats.hex
        holds each distinct output beat once, and each order.hex line names a
        beat (bits 15:0) and how many times it comes in a row (bits 31:16).
        """
        stream = self.stream
        if self.closed:
            check_closed(self)
        directory = CASES / self.name
        if directory.exists():
            shutil.rmtree(directory)
        directory.mkdir(parents=True)

        dictionary = {}
        order = []
        firsts = []
        for segment in stream.segments:
            firsts.append(len(order))
            previous = None
            for beat in segment.beats:
                index = dictionary.setdefault(beat, len(dictionary))
                if previous is not None and order[-1][0] == index and order[-1][1] < MAX_REPEAT:
                    order[-1][1] += 1
                else:
                    order.append([index, 1])
                previous = index

        if len(stream.entries) > INPUT_DEPTH or len(dictionary) > BEAT_DEPTH or len(order) > ORDER_DEPTH:
            raise ValueError(f"{self.name}: case too large for the bench memories")
        if len(stream.segments) > MAX_SEGMENTS or len(self.stalls) > STALL_SLOTS:
            raise ValueError(f"{self.name}: too many segments or stall phases")

        with open(directory / "input.hex", "w") as handle:
            for op, kind, data in stream.entries:
                handle.write(f"{(op << 132) | (kind << 128) | data:034x}\n")
        with open(directory / "beats.hex", "w") as handle:
            for beat in dictionary:
                handle.write(f"{beat:064x}\n")
        with open(directory / "order.hex", "w") as handle:
            for index, count in order:
                handle.write(f"{(count << 16) | index:08x}\n")

        final = stream.segments[-1]
        model = final.model
        total_beats = sum(len(segment.beats) for segment in stream.segments)
        total_inputs = sum(segment.inputs for segment in stream.segments)
        stalled = sum(1 for mode, _, _ in self.stalls if mode != STALL_NONE)
        cycle_limit = 30000 + 3 * total_inputs + (12 if stalled else 3) * total_beats
        if self.status is not None and self.status != (model.stat_contract, model.stat_overflow,
                                                       model.stat_dropped):
            raise ValueError(f"{self.name}: status {model.stat_contract}, {model.stat_overflow}, "
                             f"{model.stat_dropped} differs from {self.status}")

        words = [0] * PARAM_WORDS
        labels = {}

        def put(index, value, label):
            words[index] = value
            labels[index] = label

        put(0, len(stream.entries), "input entries")
        put(1, total_beats, "output beats")
        put(2, len(dictionary), "distinct beats")
        put(3, len(stream.segments), "segments")
        put(4, int(model.stat_contract), "stat_contract at the end")
        put(5, int(model.stat_overflow), "stat_overflow at the end")
        put(6, model.stat_dropped, "stat_dropped at the end")
        put(7, cycle_limit, "cycle limit")
        put(9, self.gap_chance, "input gap chance in 256")
        put(10, self.gap_seed, "input gap seed")
        put(11, len(self.stalls), "stall phases")
        put(12, self.phase_beats, "beats a stall phase")
        put(PHASE_OFFSET, self.phase_offset, "beats added before the phase count")
        put(13, self.figure, "figure")
        put(14, self.window[0], "window first band")
        put(15, self.window[1], "window end band")
        put(SECOND_WINDOW_BASE, self.second_figure, "second figure")
        put(SECOND_WINDOW_BASE + 1, self.second_window[0], "second window first band")
        put(SECOND_WINDOW_BASE + 2, self.second_window[1], "second window end band")
        put(STEADY_WINDOW_BASE, self.steady_window[0], "steady window first band")
        put(STEADY_WINDOW_BASE + 1, self.steady_window[1], "steady window end band")
        put(THIRD_WINDOW_BASE, self.third_figure, "third figure")
        put(THIRD_WINDOW_BASE + 1, self.third_window[0], "third window first band")
        put(THIRD_WINDOW_BASE + 2, self.third_window[1], "third window end band")
        put(FOURTH_WINDOW_BASE, self.fourth_figure, "fourth figure")
        put(FOURTH_WINDOW_BASE + 1, self.fourth_window[0], "fourth window first band")
        put(FOURTH_WINDOW_BASE + 2, self.fourth_window[1], "fourth window end band")
        if self.timed_bands is not None:
            put(TIMED_BANDS_BASE, self.timed_bands[0] + 1, "first timed band, plus one")
            put(TIMED_BANDS_BASE + 1, self.timed_bands[1] + 1, "second timed band, plus one")
        put(16, self.cmap_pattern, "passing bus pattern")
        put(17, self.cmap_seed, "passing bus seed")
        for index, (mode, amount, seed) in enumerate(self.stalls):
            put(STALL_BASE + index, (mode << 24) | (amount << 16) | seed,
                f"stall phase {index}: mode {mode}, amount {amount}")
        for index, segment in enumerate(stream.segments):
            base = SEGMENT_BASE + SEGMENT_WORDS * index
            put(base, segment.first_entry, f"segment {index} first entry")
            put(base + 1, firsts[index], f"segment {index} first order line")
            put(base + 2, len(segment.beats), f"segment {index} beats")
            put(base + 3, segment.trigger, f"segment {index} reset trigger")
            put(base + 4, segment.trigger_value, f"segment {index} trigger count")
            put(base + 5, segment.reset_cycles, f"segment {index} reset cycles")

        with open(directory / "params.hex", "w") as handle:
            for index, value in enumerate(words):
                if index in labels:
                    handle.write(f"// {labels[index]}\n")
                handle.write(f"{value:08x}\n")

        size = sum(path.stat().st_size for path in directory.iterdir())
        print(f"  {self.name}: {len(stream.entries)} entries, {total_beats} beats "
              f"({len(dictionary)} distinct), {len(stream.segments)} segments, "
              f"status {int(model.stat_contract)} {int(model.stat_overflow)} {model.stat_dropped}, "
              f"{size // 1024} KB")
        return size


# Runs

def workload_band(band, variant):
    """Four row-ordered rectangles over two wide diamonds, 16 steps a row."""
    top = band * BAND_ROWS
    records = []
    shift = 3.4 * variant
    rectangles = [(6.3, 25.8, 0.0), (61.5, 70.25, 0.0), (130.7, 157.1, 0.3), (200.05, 231.9, -0.25)]
    for left, right, slant in rectangles:
        records.extend(row_rectangle(left + shift, top, right + shift, top + 16, slant))
    for center in (70.3 - 2 * shift, 181.7 + shift):
        vertices = [(center, top + 16), (center + 23.5, top + 24), (center, top + 32), (center - 23.5, top + 24)]
        cuts = [top + row for row in range(16, 33, 2)]
        records.extend(polygon(vertices, cuts=cuts, reverse=bool(variant)))
    return records


def hole_center(boundary):
    strip = boundary % 8
    return 32 * strip + 11.3 + 4.5 * ((boundary // 8) % 4)


def light_band(band, variant=0):
    """A few shapes across every strip."""
    top = band * BAND_ROWS
    shift = 2.7 * (variant % 3)
    records = rectangle(20.3 + shift, top + 4.25, 90.7 + shift, top + 20.5)
    records += polygon([(150.2 - shift, top + 3.5), (171.9, top + 10.25), (160.4 + shift, top + 26.75),
                        (128.6, top + 17.0)], step=5.0, reverse=bool(variant % 2))
    records += rectangle(196.4, top + 22.5, 255.6, top + 29.25)
    return records


def full_width_band(band, variant):
    """Shapes that put dose into every strip, to show each tile's gain."""
    top = band * BAND_ROWS
    records = rectangle(0.6 + variant, top + 3.5, 255.3 - variant, top + 12.25, step=5.0)
    records += polygon([(16.0 + 5 * variant, top + 14.0), (250.0, top + 18.5), (240.0, top + 27.75),
                        (6.5, top + 22.0)], step=3.0)
    return records


def random_shape(rng, top, bottom):
    """A random shape inside the contract, tried again until it is."""
    while True:
        records = random_candidate(rng, top, bottom)
        if records and all(record.valid() for record in records):
            return records


def random_candidate(rng, top, bottom):
    kind = rng.randrange(5)
    if kind == 0:
        left = rng.uniform(0.0, 230.0)
        y = rng.uniform(top, bottom - 10)
        return rectangle(left, y, left + rng.uniform(0.5, 25.0), y + rng.uniform(0.3, 9.5),
                         step=rng.choice([1.0, 2.5, 6.0, 8.0]), reverse=rng.random() < 0.5)
    if kind == 1:
        center = rng.uniform(10.0, 246.0)
        y = rng.uniform(top, bottom - 10)
        points = [(center + rng.uniform(-8.0, 8.0), y + rng.uniform(0.0, 9.0)) for _ in range(3)]
        if len({round(py * 16) for _, py in points}) < 2:
            return []
        return polygon(points, step=2.0, reverse=rng.random() < 0.5)
    if kind == 2:
        return hole(rng.uniform(4.0, 252.0), rng.uniform(top + 2, bottom - 2),
                    full=rng.randrange(8, 40), diagonal=rng.randrange(5, 26))
    if kind == 3:
        count = rng.randrange(4, 9)
        profile = [max(0.0, 6.0 * math.sin(math.pi * (index + 0.5) / count) + rng.uniform(-1.0, 1.0))
                   for index in range(count)]
        center = rng.uniform(12.0, 244.0)
        return blob(center, rng.uniform(top, bottom - 12), profile, 1.5, bspline=rng.random() < 0.5)
    center = rng.uniform(4.0, 252.0)
    return diamond(center, rng.uniform(top, bottom - 4), rng.uniform(0.2, 3.5), rng.uniform(0.3, 3.5))


def random_band(rng, band, count):
    top = band * BAND_ROWS
    records = []
    for _ in range(count):
        records.extend(random_shape(rng, top, top + BAND_ROWS))
    return records


def report_load(scene, bands):
    steps, lane, access = engine_load(scene, bands)
    print(f"    worst row: {steps} steps, {lane} lane beats and {access} visits "
          f"with write-backs on one engine")


def run_workload():
    stream = Stream("workload")
    scene = Scene()
    bands = 10
    for band in range(bands):
        scene.add(workload_band(band, band % 2))
    report_load(scene, range(bands))

    # Send two bands at once for a lead, then one band every 248 cycles.
    scene.emit(stream, range(2))
    first = len(stream.entries)
    scene.emit(stream, range(2, 4), pace=248)
    stream.repeat(len(stream.entries) - first, (bands - 4) // 2, 2 * BAND_ROWS * 16)
    stream.close()

    case = Case("workload", stream)
    case.figure = FIGURE_WORKLOAD
    case.window = (2, bands)
    case.status = (False, False, 0)
    case.closed = True
    return case


def vertical_side(x, levels, upward):
    """Vertical edge at x cut at the given y levels, in contour order."""
    records = [line((x, y0), (x, y1)) for y0, y1 in zip(levels, levels[1:])]
    if upward:
        records = [Record(BEZIER, list(reversed(record.points))) for record in reversed(records)]
    return records


def side_levels(top, bottom, first, period):
    """top, every period rows from first on, and bottom."""
    levels = [top]
    while first < bottom:
        levels.append(first)
        first += period
    return levels + [bottom]


def uneven_bars(top, bottom):
    """Three tall bars whose rows hold 16 lane beats of continuing curves.

    The four sides of the first two bars are cut every 4 rows, a quarter row
    below each row boundary and staggered by a row, into curves of 8 steps
    that take 12 lane beats over 5 rows. The two sides of the third bar are
    cut every 2 rows on the row boundary, staggered by a row, into curves of
    4 steps and 4 beats. A steady row therefore starts one long curve and then
    one short one, which the insertion rule puts in opposite pools, and holds
    12 beats of the long curves and 4 of the short ones.
    """
    row = math.floor(top)
    records = []
    for phase, x in enumerate((20.5, 28.5, 60.5, 68.5)):
        levels = side_levels(top, bottom, top + phase + 1, 4)
        records.append(vertical_side(x, levels, upward=phase % 2 == 0))
    for phase, x in enumerate((100.5, 104.5)):
        levels = side_levels(top, bottom, row + phase + 1, 2)
        records.append(vertical_side(x, levels, upward=phase % 2 == 0))
    return [record for side in records for record in side]


def check_uneven(records, rows):
    """Require 12 beats on one pool's curves and 4 on the other's in every
    row, whichever pool took the curve before the first record."""
    for previous in (0, 1):
        counts = pool_rows(assign_pools(records, previous))
        heavy = None
        for row in rows:
            beats, continuing = counts.get(row, [[0, 0], [0, 0]])
            pool = 0 if beats[0] > beats[1] else 1
            if sorted(beats) != [4, 12] or heavy not in (None, pool):
                raise ValueError(f"uneven row {row}: beats {beats} on pools 0 and 1")
            heavy = pool
        print(f"    uneven, previous curve in pool {previous}: rows {rows[0]} to {rows[-1]} hold "
              f"{beats[heavy]} beats of {continuing[heavy]} continuing curves on pool {heavy} and "
              f"{beats[1 - heavy]} of {continuing[1 - heavy]} on pool {1 - heavy}")


def short_bars(band):
    """Two short bars in every row of the band."""
    top = band * BAND_ROWS
    records = []
    for row in range(top, top + BAND_ROWS):
        for left in (40.25 + row % 5, 170.5 - row % 3):
            records += rectangle(left, row + 0.25, left + 3.5, row + 0.75, cuts=[])
    return records


def run_dr1():
    stream = Stream("dr1")
    scene = Scene()
    bands = 10
    for boundary in range(2 * BAND_ROWS + 1, bands * BAND_ROWS):
        scene.add(hole(hole_center(boundary), boundary))
    report_load(scene, range(3, bands - 1))
    scene.emit(stream, range(bands))

    # Rows of 16 steps of continuing curves, 12 of them on one pool's
    # curves, after the output has run dry
    stream.sync(bands * BAND_BEATS)
    uneven = Scene()
    uneven_bands = range(bands, bands + 5)
    uneven.add(uneven_bars(bands * BAND_ROWS + 2.25, (bands + 4) * BAND_ROWS + 8.25))
    sent = uneven.emit(stream, uneven_bands)
    check_uneven(sent, range((bands + 1) * BAND_ROWS, (bands + 4) * BAND_ROWS))

    # Time two bands of short bars from their markers, each marked with the
    # raster idle, the second while the third band's records go in.
    timed = bands + 5
    stream.sync(timed * BAND_BEATS)
    bars = Scene()
    for band in range(timed, timed + 3):
        bars.add(short_bars(band))
    bars.emit(stream, [timed])
    stream.sync((timed + 1) * BAND_BEATS)
    bars.emit(stream, [timed + 1, timed + 2])
    stream.close()

    case = Case("dr1", stream)
    case.figure = FIGURE_DR1
    case.window = (3, bands)
    case.fourth_figure = FIGURE_UNEVEN
    case.fourth_window = (bands + 1, bands + 4)
    case.timed_bands = (timed, timed + 1)
    case.status = (False, False, 0)
    case.closed = True
    return case


def low_starts(band):
    """Eight thin rectangles whose 16 one-step edges start low in each even row of
    the band's first half and end in the row below."""
    top = band * BAND_ROWS
    records = []
    for row in range(top, top + BAND_ROWS // 2, 2):
        for index in range(8):
            left = 12.25 + 31.5 * index + 0.5 * (row % 7)
            records.append(line((left, row + 1.6875), (left, row + 0.9375)))
            records.append(line((left + 4.5, row + 0.9375), (left + 4.5, row + 1.6875)))
    return records


def run_dr3():
    stream = Stream("dr3")
    scene = Scene()
    bands = 5
    for left, right in ((10.3, 30.6), (70.1, 93.8), (131.4, 150.2), (201.9, 240.5)):
        scene.add(half_row_rectangle(left, BAND_ROWS, right, bands * BAND_ROWS))
    report_load(scene, range(2, bands))
    scene.emit(stream, range(bands))

    # Rows of 16 curves that start low with one step, all inserted before the
    # raster reaches them, after the output has run dry.
    stream.sync(bands * BAND_BEATS)
    low = Scene()
    for band in range(bands + 1, bands + 4):
        low.add(low_starts(band))
    report_load(low, range(bands + 2, bands + 4))
    for band in range(bands, bands + 4):
        stream.records(low.bands.get(band, []))
    for band in range(bands, bands + 4):
        stream.marker()

    # Send the first band of a second set of rectangles at once behind an
    # empty band, then one band every 288 cycles, 8 records in 9 cycles. The
    # empty band and a short wait put each marker 60 to 160 cycles ahead of
    # the raster at 8 cycles a row.
    paced = bands + 5
    stream.sync((paced - 1) * BAND_BEATS)
    later = Scene()
    for left, right in ((12.7, 33.1), (72.4, 95.9), (128.3, 149.6), (203.2, 238.8)):
        later.add(half_row_rectangle(left, paced * BAND_ROWS, right, (paced + 6) * BAND_ROWS))
    report_load(later, range(paced + 1, paced + 5))
    stream.records(later.bands[paced])
    stream.marker()
    stream.marker()
    stream.idle(PACED_WAIT)
    later.emit(stream, range(paced + 1, paced + 6), pace=PACED_CYCLES)
    stream.close()

    case = Case("dr3", stream)
    case.figure = FIGURE_DR3
    case.window = (2, bands)
    case.second_figure = FIGURE_DR5
    case.second_window = (bands + 2, bands + 4)
    case.third_figure = FIGURE_PACED
    case.third_window = (paced + 1, paced + 5)

    # The last band of the first part is rasterized after the last insertion,
    # inside the throughput condition, so its rows take 8 cycles each.
    case.steady_window = (bands - 1, bands)
    case.status = (False, False, 0)
    case.closed = True
    return case


def run_stalls():
    stream = Stream("stalls")
    scene = Scene()
    rng = random.Random(4)
    for band in range(4):
        scene.add(workload_band(band, 0))
    for boundary in range(4 * BAND_ROWS + 1, 6 * BAND_ROWS):
        scene.add(hole(hole_center(boundary), boundary))
    for band in range(6, 8):
        scene.add(random_band(rng, band, 12))
    scene.emit(stream, range(9))
    stream.close()

    case = Case("stalls", stream)
    case.gap_chance = 24
    case.gap_seed = 41
    case.stalls = [(STALL_RANDOM, 128, 11), (STALL_BURST, 24, 12), (STALL_PERIODIC, 3, 0),
                   (STALL_LONG, 250, 0), (STALL_RANDOM, 230, 13), (STALL_RANDOM, 25, 14),
                   (STALL_BURST, 200, 15), (STALL_PERIODIC, 2, 0)]
    case.phase_beats = 181
    case.status = (False, False, 0)
    case.closed = True
    return case


def run_order():
    stream = Stream("order")
    scene = Scene()
    for band in range(7):
        scene.add(full_width_band(band, band % 3))

    # Hold back a small rectangle on each band's first row until just before the marker.
    first_row = {}
    for band in (3, 4, 6):
        top = band * BAND_ROWS
        first_row[band] = rectangle(100.25, top + 0.25, 140.75, top + 5.5, cuts=[])

    scene.emit(stream, [0], close=False)
    stream.config(128, tile=3)
    stream.marker()
    scene.emit(stream, [1], close=False)
    stream.config(200)
    stream.config(17, tile=0)
    stream.config(90, tile=7)
    stream.marker()
    scene.emit(stream, [2], close=False)
    stream.config(0, tile=5)
    stream.marker()

    # Let the raster run dry before band 3 arrives.
    stream.sync(3 * BAND_BEATS)
    scene.emit(stream, [3], last=first_row)
    stream.config(140, tile=5, extra=(1 << 12) | (0xABCDEF << 40) | (0x5A << 24))
    scene.emit(stream, [4], last=first_row)
    stream.config(1, tile=2)
    stream.config(77, tile=2)
    stream.config(33, tile=6)
    stream.config(250, tile=1)
    scene.emit(stream, [5])
    scene.emit(stream, [6], last=first_row, close=False)
    stream.config(64)
    stream.marker(extra=0x1234_5678_9ABC)
    stream.close()

    case = Case("order", stream)
    case.gap_chance = 16
    case.gap_seed = 7
    case.stalls = [(STALL_RANDOM, 140, 21), (STALL_BURST, 40, 22), (STALL_LONG, 60, 0)]
    case.phase_beats = 300
    case.status = (False, False, 0)
    case.closed = True
    return case


def boundary_step_shape(rng, row):
    """A curved bar that starts in row and has a step truncated onto the row's
    lower boundary while the exact curve lies below it. Three or more steps
    follow in the next row, where the bar ends. Both edges are the same cubic,
    the left one shifted west and reversed."""
    boundary = 256 * (row + 1)
    while True:
        x0 = rng.randrange(16 * 10, 16 * 240)
        y0 = 16 * row + rng.randrange(8, 16)
        ys = sorted(y0 + rng.randrange(4, 28) for _ in range(3))
        xs = [x0 + rng.randrange(-24, 24) for _ in range(3)]
        points = [(x0, y0)] + list(zip(xs, ys))
        right = Record(BEZIER, points)
        if not right.valid() or model_decoder.is_horizontal(right.control):
            continue
        curves = right.curves()
        if len(curves) != 1 or curves[0].start_row != row or curves[0].cy[3] >= boundary + 256:
            continue
        k = curves[0].k
        steps = 1 << k
        c0, c1, c2, c3 = curves[0].cy
        a = (c3 - c0) - 3 * (c2 - c0) + 3 * (c1 - c0)
        b = 3 * (c2 - c0) - 6 * (c1 - c0)
        c = 3 * (c1 - c0)
        for step in range(1, steps - 2):
            exact = a * step ** 3 + b * steps * step ** 2 + c * steps ** 2 * step
            if c0 + (exact >> (3 * k)) == boundary and exact % steps ** 3:
                width = 16 * rng.randrange(2, 7)
                left = Record(BEZIER, [(x - width, y) for x, y in reversed(points)])
                if left.valid():
                    return [left, right]


def notch_area(records):
    """Area terms, in 2^-17 px^2, of the pieces of records in each (row, column)."""
    terms = {}
    for record in records:
        for curve in record.curves():
            for row, (x0, y0, x1, y1, slope, _) in model_curves.curve_parts(curve):
                for u0, v0, u1, v1 in model_tile.pieces(x0, y0, x1, y1, slope):
                    column = (u0 + u1) >> 9
                    height = -(v1 - v0) if curve.winding else v1 - v0
                    terms.setdefault((row, column), []).append(height * (512 - (u0 + u1 - 512 * column)))
    return terms


def notch(rng, row, column):
    """A small hole inside one pixel of a covered area, bounded by two cubics.

    Its area is a whole number of 1/256 pixel, so the pixel's sum is a
    multiple of 512, and both cubics have pieces of odd area, so that the
    lowest bit of a piece on either lane decides the coverage. The hole is
    wound against a reversed rectangle, whose interior sums are positive,
    because a lost low bit lowers the sum.
    """
    while True:
        ys = sorted(rng.sample(range(1, 16), 4))
        inner = sorted(rng.sample(range(ys[0] + 1, ys[3]), 2), reverse=True)
        first = [(16 * column + rng.randrange(1, 16), 16 * row + y) for y in ys]
        second = [first[3]] + [(16 * column + rng.randrange(1, 16), 16 * row + y) for y in inner] + [first[0]]
        records = [Record(BEZIER, first), Record(BEZIER, second)]
        terms = notch_area(records)
        if set(terms) != {(row, column)}:
            continue
        if not all(any(term % 2 for term in notch_area([record]).get((row, column), [])) for record in records):
            continue
        total = sum(terms[(row, column)])
        if total == 0 or total % 512:
            continue
        if total > 0:
            return [Record(BEZIER, list(reversed(record.points))) for record in reversed(records)]
        return records


def bypass_row(rng, row):
    """One bar per engine that continues below, sent first so that each engine
    visits it last, behind eight short edges that end in the row."""
    records = boundary_step_shape(rng, row)
    for index in range(4):
        left = 8.5 + 62.0 * index + rng.randrange(16) / 16
        records += rectangle(left, row + 0.125, left + 3.25, row + 0.875, cuts=[])
    return records


def store_ladder(top):
    """Two halves of five rows, each row starting two tall bars and two dots.

    Each bar side is one curve of 8 steps over 7 rows, and each dot holds
    two curves inside its row. The records of a row go bar, dot, bar, dot,
    so the insertion rule puts the four bar sides of every row in one pool
    and the dots in the other. The pool of the bar sides holds 16 continuing
    curves after four rows and spills in the fifth. A triangle of three
    curves in its own row between the halves moves the bar sides of the
    second half to the other pool.
    """
    records = []
    column = 0
    for half in range(2):
        first = top + 1 + 14 * half
        if half:
            row = first - 2
            records += polygon([(244.0, row + 0.2), (246.0, row + 0.5), (245.0, row + 0.8)], cuts=[])
        for row in range(first, first + 5):
            for _ in range(2):
                left = 4.0 + 12.0 * column
                column += 1
                bar = rectangle(left, row + 0.25, left + 2.5, row + 6.25, cuts=[])
                dot = diamond(left + 7.0, row + 0.25, 0.4, 0.5)
                records += [bar[0], dot[0], bar[1], dot[1]]
    return records


def check_ladder(records, top):
    """Require the bar sides of one half on pool 0 and of the other on pool
    1, whichever pool took the curve before the first record."""
    for previous in (0, 1):
        placed = assign_pools(records, previous)
        halves = []
        for half in range(2):
            first = top + 1 + 14 * half
            pools = {pool for curve, pool in placed
                     if first <= curve.start_row < first + 5 and curve.end_row > curve.start_row}
            dots = {pool for curve, pool in placed
                    if first <= curve.start_row < first + 5 and curve.end_row == curve.start_row}
            if len(pools) != 1 or dots != {1 - min(pools)}:
                raise ValueError(f"store ladder half {half}: bar sides on pools {pools}, dots on {dots}")
            halves.append(min(pools))
        if sorted(halves) != [0, 1]:
            raise ValueError(f"store ladder: both halves put their bar sides on pool {halves[0]}")
        print(f"    store ladder, previous curve in pool {previous}: 20 bar sides in rows {top + 1} to "
              f"{top + 5} on pool {halves[0]}, in rows {top + 15} to {top + 19} on pool {halves[1]}")


def run_edges():
    stream = Stream("edges")
    scene = Scene()
    shapes = [
        rectangle(40.0, 2.0, 48.0, 10.0),
        rectangle(64.0, 2.0, 96.0, 12.0),
        rectangle(0.0, 14.0, 5.5, 20.0),
        rectangle(250.25, 14.0, 256.0, 20.0),
        rectangle(100.5, 3.25, 120.75, 9.5, reverse=True),
        rectangle(130.2, 2.6, 150.9, 14.1),
        rectangle(140.4, 8.3, 160.6, 20.7),
        rectangle(170.1, 2.1, 200.8, 25.6),
        rectangle(180.3, 8.2, 190.4, 15.9, reverse=True),
        polygon([(3.75, 24.25), (4.25, 24.55), (2.0, 27.0)]),
        polygon([(28.0, 22.0), (36.0, 22.0), (44.0, 30.0), (36.0, 30.0)], step=2.0),
        polygon([(60.0, 26.0), (67.9, 26.9), (67.9, 27.5), (60.0, 26.6)]),
        polygon([(92.0, 20.0), (99.5, 21.0), (101.0, 29.5), (93.0, 28.0)], step=1.0, reverse=True),
        polygon([(222.0, 22.0), (256.0, 24.0), (256.0, 30.0), (230.0, 31.0)], step=3.0),
        rectangle(120.0, 34.0, 128.0, 40.0),
        rectangle(128.0, 34.0, 136.0, 40.0, reverse=True),
        blob(160.0, 36.0, [0.5, 2.5, 4.0, 5.0, 5.5, 5.0, 3.5, 1.0], 1.5, bspline=True),
        blob(32.0, 40.25, [2.0, 4.0, 5.0, 4.5, 3.0, 1.5], 2.0, bspline=False),
        rectangle(10.5, 58.0, 20.5, 70.0),
        polygon([(236.0, 36.5), (246.0, 44.5), (256.0, 52.0), (240.0, 52.0)], step=4.0),
    ]

    # A long cubic of 32 steps, split in two, closed by a vertical edge.
    shapes.append([Record(BEZIER, [(fixed(200.0), fixed(35.0)), (fixed(200.0), fixed(35.1)),
                                   (fixed(208.0), fixed(35.2)), (fixed(208.0), fixed(43.0))]),
                   line((200.0, 43.0), (200.0, 35.0))])

    # A cubic that starts flat, so its first steps carry no height.
    shapes.append([Record(BEZIER, [(fixed(220.0), fixed(40.0)), (fixed(224.0), fixed(40.0)),
                                   (fixed(226.0), fixed(40.0)), (fixed(228.0), fixed(46.0))]),
                   line((220.0, 46.0), (220.0, 40.0))])

    # The same hole drawn twice overlaps itself, and once more with the other winding.
    shapes.append(hole(80.5, 48.0, full=60, diagonal=40))
    shapes.append(hole(80.5, 48.0, full=60, diagonal=40))
    shapes.append([Record(record.kind, list(reversed(record.points)))
                   for record in hole(110.5, 48.0, full=60, diagonal=40)])
    # A row that starts 256 curves, 128 in each pool, so that both counts of
    # its bucket word saturate. A dot in the row above makes each engine read
    # the saturated list as the dot's curve arrives.
    shapes.append(diamond(120.0, 79.25, 0.4, 0.5))
    shapes.append([record for index in range(128)
                   for record in diamond(1.0 + 2.0 * index, 80.25, 0.4, 0.5)])

    # Steep bars, dy/dx 18, whose edges cross column edges in every strip. The
    # steps are 0.75 px tall, so the slope moves the split point by a fraction
    # of a pixel.
    for strip in range(8):
        for index in range(3):
            left = 32.0 * strip + 4.8125 + 9.0625 * index
            shapes.append(polygon([(left, 66.0), (left + 2.0, 66.0), (left + 2.0 + 12.0 / 18, 78.0),
                                   (left + 12.0 / 18, 78.0)], step=6.0))

    # Holes in fully covered pixels of column 6, one a row
    notches = random.Random(29)
    shapes.append(rectangle(2.0, 84.0, 12.0, 94.0, cuts=[88.0], reverse=True))
    for row in range(84, 94):
        shapes.append(notch(notches, row, 6))

    # Bands 3 and 4: in every other row each engine ends its last visit on a
    # step truncated onto the boundary, as the row is fired
    rng = random.Random(23)
    for row in range(3 * BAND_ROWS, 5 * BAND_ROWS - 2, 2):
        shapes.append(bypass_row(rng, row))
    for shape in shapes:
        scene.add(shape)

    # Band 5: fill the curve state store from either end until it spills
    ladder = store_ladder(5 * BAND_ROWS)
    scene.add(ladder)
    check_ladder(ladder, 5 * BAND_ROWS)

    # Band 6: another saturated row, under empty rows, whose list each
    # engine reads as it starts the row
    scene.add([record for index in range(128)
               for record in diamond(1.0 + 2.0 * index, 6 * BAND_ROWS + 4.25, 0.4, 0.5)])
    scene.emit(stream, range(7))
    stream.close()

    case = Case("edges", stream)
    case.stalls = [(STALL_RANDOM, 200, 31)]
    case.status = (False, False, 0)
    case.closed = True
    return case


def run_reset():
    stream = Stream("reset")
    first = Scene()
    for band in range(12):
        first.add(light_band(band))

    # Break the contract once, so that reset has a sticky bit to clear.
    stream.record(line((-0.5, 3.0), (2.0, 5.0)))
    first.emit(stream, range(12))
    stream.reset(TRIGGER_OUTPUT, 300, 16)

    # After the first reset, the widening holds a B-spline record for one
    # parity of the table clear, and after the second for the other.
    lead = sorted(first.bands[0], key=lambda record: record.start_row)
    spline_lead(stream, lead[:SPREAD_LEAD], 1)
    first.bands[0] = lead[SPREAD_LEAD:]
    first.emit(stream, range(12))
    first.bands[0] = lead
    stream.reset(TRIGGER_INPUT, 40, 20)

    second = Scene()
    for band in range(3):
        second.add(light_band(band, band + 1))
    lead = sorted(second.bands[0], key=lambda record: record.start_row)
    spline_lead(stream, lead[:SPREAD_LEAD], 0)
    second.bands[0] = lead[SPREAD_LEAD:]
    stream.config(100, tile=1)
    stream.config(9, register=0)
    second.emit(stream, range(3))
    stream.close()

    case = Case("reset", stream)
    case.stalls = [(STALL_RANDOM, 128, 51), (STALL_BURST, 12, 52)]
    case.phase_beats = 200
    case.status = (True, False, 1)
    case.closed = True
    return case


def smooth_contour(top):
    """Closed uniform B-spline contour whose control points pass its top at
    y = 13, 12, 11, 10, 12, 14, 16 px, and its bottom at 23 to 26 and back to 22,
    in px below top."""
    points = [(44, 13), (47, 12), (50, 11), (53, 10), (56, 12), (59, 14), (62, 16), (63, 19), (62, 22),
              (59, 23), (56, 24), (53, 25), (50, 26), (47, 24), (44, 22), (43, 19), (43, 16)]
    control = [(fixed(x), fixed(top + y)) for x, y in points]
    return [Record(BSPLINE, [control[(index + offset) % len(control)] for offset in range(4)])
            for index in range(len(control))]


def spline_circle(center_x, center_y, radius, points=16):
    """Closed uniform B-spline contour on a circle of control points, turned
    half a step so that the records at the top and bottom hold the y
    extremes inside them."""
    angles = [2 * math.pi * (index + 0.5) / points for index in range(points)]
    return cyclic_spline([(fixed(center_x + radius * math.cos(angle)), fixed(center_y + radius * math.sin(angle)))
                          for angle in angles])


def wide_bezier(left, top):
    """A Bezier edge 18 px wide that turns back in y, closed by straight
    edges of at most 7.5 px."""
    points = [(left, top + 2.0), (left + 6.0, top), (left + 12.0, top + 8.0), (left + 18.0, top + 6.0)]
    curve = Record(BEZIER, [(fixed(x), fixed(y)) for x, y in points])
    return [curve] + edge(points[3], points[0], [])


def closed_with(record, points):
    """A record closed back to its first point through the given points."""
    start = [(x / 16, y / 16) for x, y in record.points]
    path = [start[3]] + list(points) + [start[0]]
    return [record] + [line(path[index], path[index + 1]) for index in range(len(path) - 1)]


def curve_count(records):
    return sum(len(record.curves()) for record in records)


def neighbour_moves(top):
    """Shapes whose record has a move of over 8 px between neighbouring
    points, on each of the three moves, eastward and westward, then southward
    and northward. The other axis bows, so that a curve drawn whole instead
    of halved changes the doses."""
    records = []
    across = ([0.0, 8.0625, 0.5, 1.0], [4.0, 0.0, 8.0625, 1.0], [8.0, 1.0, 0.0, 8.0625])
    down = ([0.0, 8.0625, 8.5, 9.0], [0.0, 0.25, 8.3125, 12.0], [0.0, 0.5, 1.0, 9.0625])
    for move in range(3):
        for backward in (False, True):
            left = 174.0 + 9.0 * (2 * move + backward)
            xs = [8.0625 - x if backward else x for x in across[move]]
            points = [(fixed(left + x), fixed(top + 2.0 + y)) for x, y in zip(xs, (0.0, 2.0, 4.0, 6.0))]
            records += closed_with(Record(BEZIER, points), [])
            points = [(fixed(left + x), fixed(top + 11.0 + y)) for x, y in zip((0.0, 7.5, 7.5, 0.0), down[move])]
            if backward:
                points.reverse()
            records += closed_with(Record(BEZIER, points), [])
    return records


def overflow_band(stream, band, rows):
    """Send rows of diamonds with no marker until the curve pools overflow.

    Sixteen rows hold 272 diamonds (544 curves), so the overflow starts in
    the sixteenth row and a gain packet follows inside the dropped stretch.
    """
    top = band * BAND_ROWS
    row = []
    for column in range(17):
        row.extend(diamond(8.0 + 14.5 * column, top + 0.2, 0.4, 0.9))
    stream.records(row)
    stream.repeat(len(row), 15, 20)
    stream.config(60, tile=4)
    if rows > 16:
        stream.records([Record(record.kind, [(x, y + 16 * 20) for x, y in record.points]) for record in row])
        stream.repeat(len(row), rows - 17, 20)


def cyclic_spline(points):
    """Closed uniform B-spline contour through a cycle of control points in
    1/16 px."""
    return [Record(BSPLINE, [points[(index + offset) % len(points)] for offset in range(4)])
            for index in range(len(points))]


def spread_records(stream, lead, idle):
    """Send two closed B-spline contours whose control points lie far apart,
    in y and then in x, behind records that fill the decoder's last stages.

    The widening's dividends reach -13776 in y and 51616 in x, outside the
    range -12288 to 20479 of a 15-bit form. While the bucket table is cleared
    after reset, the first record waits in the widening's first stage, for an
    odd or even number of cycles as the idle cycles before it decide.
    """
    stream.records(lead)
    if idle:
        stream.idle(idle)
    stream.records(cyclic_spline(list(zip((1600, 1616, 1632, 1648), (289, 1000, 139, 960)))))
    stream.records(cyclic_spline(list(zip((3441, 3720, 3480, 254), (80, 96, 112, 128)))))


def spline_lead(stream, lead, idle):
    """Send a B-spline hole behind records that fill the decoder's last
    stages, so that it waits in the widening while the bucket table is
    cleared after reset, for an odd or even number of cycles as the idle
    cycles before it decide."""
    stream.records(lead)
    if idle:
        stream.idle(idle)
    stream.records(hole(110.5, 7.0, full=40, diagonal=28))


def run_contract():
    stream = Stream("contract")

    # Hold a wide B-spline record in the decoder during the table clear. Band
    # 0 splits some records in two, so six of them fill the later stages.
    band = light_band(0)
    spread_records(stream, band[:6], 1)

    # Band 0: one record or packet of each kind that the contract drops
    stream.records(band[6:])
    stream.record(line((-0.5, 3.0), (2.0, 5.0)))
    stream.record(line((255.0, 3.0), (256.0625, 5.0)))
    stream.record(line((10.0, -0.5), (11.0, 3.0)))

    # The decoder halves records that turn back in y or span over 8 px, so
    # each of these is closed into a shape and drawn.
    halved = closed_with(Record(BEZIER, [(fixed(30.0), fixed(10.0)), (fixed(30.5), fixed(9.5)),
                                         (fixed(31.0), fixed(11.0)), (fixed(31.5), fixed(12.0))]), [])
    halved += closed_with(Record(BEZIER, [(fixed(10.0), fixed(5.0)), (fixed(14.0), fixed(5.5)),
                                          (fixed(18.0625), fixed(6.0)), (fixed(18.0625), fixed(7.0))]),
                          [(14.0, 7.5)])

    # Spans over 8 px between two points that are not neighbours, eastward
    # and westward
    for first, second in ((0, 2), (0, 3), (1, 3)):
        for near, far in ((50.0, 58.0625), (58.0625, 50.0)):
            xs = [54.0] * 4
            xs[first] = near
            xs[second] = far
            halved += closed_with(Record(BEZIER, [(fixed(x), fixed(y)) for x, y in zip(xs, (5.0, 5.5, 6.0, 7.0))]),
                                  [(54.0, 8.0)])
    halved += closed_with(line((30.0, 2.0), (30.5, 10.0625)), [(28.5, 6.0)])

    stream.records(halved)
    print(f"    {len(halved)} records that turn back in y or span over 8 px make {curve_count(halved)} curves")

    stream.config(5, tile=2, register=0)
    stream.config(5, tile=2, register=2)
    stream.config(5, register=255)
    stream.config(5, tile=9)

    # Horizontal records are dropped without a count.
    stream.record(line((40.0, 7.5), (47.0, 7.5)))
    stream.record(Record(BSPLINE, [(fixed(60.0), fixed(9.0)), (fixed(62.0), fixed(9.0)),
                                   (fixed(64.0), fixed(9.0)), (fixed(66.0), fixed(9.0))]))

    # Spans of exactly 8 px are inside the contract, westward too.
    stream.records(rectangle(100.0, 2.0, 108.0, 10.0, cuts=[]))
    stream.records(polygon([(120.0, 2.0), (124.0, 2.0), (116.0, 10.0), (112.0, 10.0)], cuts=[]))
    stream.marker()

    # Band 1: starts above the open band and too far below it, and ends in
    # the window with a middle point above or below it
    stream.records(light_band(1, 1))
    stream.record(line((50.0, 10.0), (51.0, 12.0)))
    stream.record(line((50.0, 288.5), (51.0, 290.0)))
    stream.records(rectangle(60.25, 287.25, 75.5, 290.0, cuts=[]))
    stream.record(Record(BEZIER, [(fixed(90.0), fixed(33.0)), (fixed(91.0), fixed(31.5)),
                                  (fixed(92.0), fixed(34.0)), (fixed(93.0), fixed(36.0))]))
    stream.record(Record(BEZIER, [(fixed(90.0), fixed(285.0)), (fixed(91.0), fixed(288.5)),
                                  (fixed(92.0), fixed(288.0)), (fixed(93.0), fixed(287.5))]))
    stream.marker()

    # Bands 2 and 4 overflow; band 4 saturates the drop count.
    overflow_band(stream, 2, 16)
    stream.marker()
    stream.records(light_band(3, 2))
    stream.marker()
    overflow_band(stream, 4, 24)
    stream.marker()
    # Smooth contours whose records turn back in y, a wide Bezier edge
    # and records with a move of over 8 px between neighbours
    shapes = {6: light_band(6, 6), 7: smooth_contour(7 * BAND_ROWS),
              8: spline_circle(120.5, 8 * BAND_ROWS + 16.0, 7.0),
              9: wide_bezier(160.25, 9 * BAND_ROWS + 10.0), 10: neighbour_moves(10 * BAND_ROWS)}
    for band in range(5, 11):
        records = shapes.get(band, [])
        if band > 6:
            print(f"    band {band}: {len(records)} records make {curve_count(records)} curves")
        stream.records(records)
        stream.marker()
    stream.close()

    case = Case("contract", stream)
    case.stalls = [(STALL_RANDOM, 180, 61)]
    case.status = (True, True, 255)
    case.closed = True
    return case


def run_frame():
    stream = Stream("frame")
    scene = Scene()
    scene.add(light_band(0))
    scene.add(light_band(62, 1))
    scene.add(rectangle(30.5, 2040.25, 60.5, 2047.9375))
    scene.add(polygon([(120.0, 2041.0), (130.0, 2047.9375), (110.0, 2047.9375)]))
    scene.add(rectangle(100.3, 2.5, 120.6, 9.9), frame=1)
    scene.add(light_band(0, 1), frame=1)
    scene.add(light_band(1, 2), frame=1)

    scene.emit(stream, [0], close=False)
    stream.config(99, tile=6)
    stream.marker()
    scene.emit(stream, range(1, 63))

    # Send half of the next frame's first band while band 63 is open, each
    # early record right behind one of band 63, and the rest once it opens.
    following = scene.bands[FRAME_BANDS]
    early = following[:len(following) // 2]
    scene.bands[FRAME_BANDS] = following[len(following) // 2:]
    current = sorted(scene.bands.pop(FRAME_BANDS - 1), key=lambda record: record.start_row)
    for index, record in enumerate(current):
        stream.record(record)
        if index < len(early):
            stream.record(early[index])
    stream.records(early[len(current):])
    stream.config(180)
    stream.marker()
    scene.emit(stream, [FRAME_BANDS, FRAME_BANDS + 1])
    stream.close()

    case = Case("frame", stream)
    case.cmap_pattern = 1
    case.cmap_seed = 5
    case.status = (False, False, 0)
    case.closed = True
    return case


def run_random():
    stream = Stream("random")
    scene = Scene()
    rng = random.Random(11)
    bands = 7
    for band in range(bands):
        scene.add(random_band(rng, band, rng.randrange(4, 16)))
    for band in range(bands):
        if rng.random() < 0.6:
            stream.config(rng.randrange(256), tile=rng.choice([None, *range(8)]))
        scene.emit(stream, [band], rng=rng)
    stream.close()

    case = Case("random", stream)
    case.gap_chance = 40
    case.gap_seed = 71
    case.stalls = [(STALL_RANDOM, 100, 81), (STALL_BURST, 30, 82), (STALL_RANDOM, 240, 83)]
    case.phase_beats = 97
    case.status = (False, False, 0)
    case.closed = True
    return case


def run_ahead():
    stream = Stream("ahead")
    scene = Scene()
    stall_beat = 64

    # Band 1 starts curves in every row, so its lists are unread when the stall begins.
    scene.add(light_band(0))
    for boundary in range(BAND_ROWS + 1, 2 * BAND_ROWS - 1):
        scene.add(hole(hole_center(boundary), boundary))
    scene.add(rectangle(12.5, 4 * BAND_ROWS + 3.25, 40.75, 4 * BAND_ROWS + 9.5))

    # Bands 8 and 9 share buckets with bands 0 and 1.
    for boundary in range(8 * BAND_ROWS + 1, 10 * BAND_ROWS - 1, 3):
        scene.add(hole(hole_center(boundary) + 3.0, boundary + 0.25))
    scene.add(light_band(9, 1))
    for band in (10, 11):
        scene.add(light_band(band, band))

    scene.emit(stream, range(2))

    # Send markers 2 to 8 once the output has stalled with the raster in band 1.
    stream.sync(stall_beat)
    for band in range(2, 9):
        for record in sorted(scene.bands.get(band, []), key=lambda record: record.start_row):
            stream.record(record)
        stream.expect(last=stall_beat)
        stream.marker()

    # Records of band 9 within 256 rows of the raster go in, and the rest wait for it.
    records = sorted(scene.bands[9], key=lambda record: record.start_row)
    near = [record for record in records if record.start_row < 9 * BAND_ROWS + 4]
    far = [record for record in records if record.start_row >= 9 * BAND_ROWS + 4]
    stream.records(near)

    # A record that turns back in y follows a dot in the band's last row,
    # which waits, so that the halving step holds a finished piece while the
    # decoder's later stages are full
    stream.records(diamond(250.0, 10 * BAND_ROWS - 0.75, 0.4, 0.5))
    stream.records(wide_bezier(200.25, 9 * BAND_ROWS + 8.0))
    stream.records(far[:-1])
    stream.expect(first=stall_beat + 1)
    stream.record(far[-1])
    stream.marker()
    scene.emit(stream, [10, 11])
    stream.close()

    case = Case("ahead", stream)
    case.stalls = [(STALL_NONE, 0, 1), (STALL_LONG, 255, 0)] + [(STALL_NONE, 0, 1)] * 6
    case.phase_beats = stall_beat
    case.status = (False, False, 0)
    case.closed = True
    return case


def gain_band(band):
    """Full rows at the top and bottom of the band and two holes between.

    The rows stay well inside the throughput condition, so the raster keeps
    pace with the output and reaches each band boundary at a known beat.
    """
    top = band * BAND_ROWS
    records = rectangle(0.5, top + 0.25, 255.5, top + 2.5, cuts=[])
    records += rectangle(0.5, top + 28.75, 255.5, top + 31.9375, cuts=[])
    records += hole(40.5 + 9 * band, top + 12.5, full=50, diagonal=35)
    records += hole(200.5 - 7 * band, top + 20.5, full=50, diagonal=35)
    return records


def run_gains():
    stream = Stream("gains")
    scene = Scene()
    rng = random.Random(19)
    bands = 16
    for band in range(bands):
        scene.add(gain_band(band))

    # Change gains in every interval, with one to three packets for one or more tiles.
    for band in range(bands):
        scene.emit(stream, [band], close=False)
        kind = band % 4
        if kind == 0:
            stream.config(rng.randrange(256))
        elif kind == 1:
            stream.config(rng.randrange(256), tile=band % 8)
            stream.config(rng.randrange(256), tile=(band + 3) % 8)
        elif kind == 2:
            stream.config(rng.randrange(256), tile=(band * 5) % 8)
        else:
            tile = rng.randrange(8)
            stream.config(rng.randrange(256), tile=tile)
            stream.config(rng.randrange(256), tile=(tile + 1) % 8)
            stream.config(rng.randrange(256), tile=tile)
        stream.marker()
    stream.close()

    # Stall every 258 beats from beat 222 on, two beats later in each band.
    # The raster runs a band ahead of the output, and row 31 is in the tiles
    # while beats 223 to 255 of the band before go out, so the stalls hold row
    # 31 at each stage of its finish, with the new gains in the shadows and
    # the apply behind it.
    case = Case("gains", stream)
    case.stalls = [(STALL_LONG, 3, 0), (STALL_LONG, 6, 0)]
    case.phase_beats = 258
    case.phase_offset = 258 - 222
    case.status = (False, False, 0)
    case.closed = True
    return case


RUNS = {
    "workload": run_workload,
    "dr1": run_dr1,
    "dr3": run_dr3,
    "stalls": run_stalls,
    "order": run_order,
    "edges": run_edges,
    "reset": run_reset,
    "contract": run_contract,
    "frame": run_frame,
    "random": run_random,
    "ahead": run_ahead,
    "gains": run_gains,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    total = 0
    for name in names:
        print(f"building {name}")
        total += RUNS[name]().write()
    print(f"wrote {len(names)} cases, {total // 1024} KB")


if __name__ == "__main__":
    main()
