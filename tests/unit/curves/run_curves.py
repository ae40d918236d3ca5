#!/usr/bin/env python3
"""Curve unit test against the reference model"""

import argparse
import math
import os
import random
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rasmodel import Rasterizer, encode_record, encode_config, encode_marker  # noqa: E402
from rasmodel.decoder import (Decoder, widen, orient, is_horizontal,  # noqa: E402
                              record_curves, BAND_ROWS)
from rasmodel.curves import axis_points  # noqa: E402
from rasmodel.words import TYPE_BEZIER, TYPE_BSPLINE, TYPE_CONFIG, TYPE_MARKER  # noqa: E402
import throughput_cases  # noqa: E402
from throughput_cases import Rows  # noqa: E402

BUILD = ROOT / "build" / "unit" / "curves"
BINARY = BUILD / "obj" / "Vras_curve_unit"
HERE = Path(__file__).resolve().parent
SOURCES = [
    "ras_clock_gate.sv", "ras_sram_256x128.sv", "ras_sram_256x32.sv",
    "ras_pool_free.sv", "ras_curve_settings.sv", "ras_curve_insert.sv",
    "ras_raster_sequencer.sv", "ras_fd_divider.sv", "ras_fd_axis.sv",
    "ras_fd_start.sv", "ras_fd_store.sv", "ras_fd_engine.sv", "ras_curve_unit.sv",
]
MODELS = ["fakeram_256x128.sv", "fakeram7_256x32.sv", "ICGx1_ASAP7_75t_R.sv"]
THREADS = int(os.environ.get("CURVES_THREADS", "4"))
PX = 16


TRACE = None


def build(trace=False):
    print("curves: building the harness" + (" with tracing" if trace else ""), flush=True)
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "-O2",
               *(["--trace"] if trace else []),
               "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "ras_curve_unit", "-Mdir", str(BUILD / "obj"),
               *[str(ROOT / "rtl" / name) for name in SOURCES],
               *[str(ROOT / "tb" / "models" / name) for name in MODELS],
               str(HERE / "harness.cpp")]
    log = BUILD / "build.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode:
        print(log.read_text()[-4000:])
        raise SystemExit("curves: build failed")


# Stimulus shapes, points in 1/16 px

def line_record(x0, y0, x1, y1):
    points = [(round(x0 + (x1 - x0) * t / 3), round(y0 + (y1 - y0) * t / 3)) for t in range(4)]
    return (TYPE_BEZIER, points)


def arc_records(cx, cy, radius, pieces=8):
    """A circle as Bezier arcs, each inside one quadrant."""
    records = []
    step = 2 * math.pi / pieces
    handle = 4 / 3 * math.tan(step / 4)
    for index in range(pieces):
        a0 = index * step
        a1 = a0 + step
        p0 = (cx + radius * math.cos(a0), cy + radius * math.sin(a0))
        p3 = (cx + radius * math.cos(a1), cy + radius * math.sin(a1))
        p1 = (p0[0] - handle * radius * math.sin(a0), p0[1] + handle * radius * math.cos(a0))
        p2 = (p3[0] + handle * radius * math.sin(a1), p3[1] - handle * radius * math.cos(a1))
        records.append((TYPE_BEZIER, [(round(x), round(y)) for x, y in (p0, p1, p2, p3)]))
    return records


def polygon_records(corners, piece=6.0):
    """A closed polygon with edges cut into pieces of at most piece px."""
    records = []
    for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
        length = math.hypot(xb - xa, yb - ya) / PX
        count = max(1, math.ceil(length / piece))
        for index in range(count):
            t0 = index / count
            t1 = (index + 1) / count
            records.append(line_record(xa + (xb - xa) * t0, ya + (yb - ya) * t0,
                                       xa + (xb - xa) * t1, ya + (yb - ya) * t1))
    return records


def bspline_records(cx, cy, radius, count=12, wobble=0.0, rng=None):
    points = []
    for index in range(count):
        angle = 2 * math.pi * index / count
        scale = radius * (1 + (rng.uniform(-wobble, wobble) if rng else 0))
        points.append((round(cx + scale * math.cos(angle)), round(cy + scale * math.sin(angle))))
    return [(TYPE_BSPLINE, [points[(index + offset) % count] for offset in range(4)])
            for index in range(count)]


def start_row(record):
    """Frame row where the decoder will place the record."""
    record_type, points = record
    control = widen(record_type, points)
    if is_horizontal(control):
        return None
    control, _ = orient(control)
    return control[0][1] >> 8


def banded_stream(records, bands, first_band=0, configs=None):
    """Records grouped by their start band, each band closed by a marker."""
    by_band = {}
    for record in records:
        row = start_row(record)
        if row is None:
            continue
        by_band.setdefault(row // BAND_ROWS, []).append(record)
    stream = []
    for band in range(first_band, first_band + bands):
        frame_band = band % 64
        for item in (configs or {}).get(band, []):
            stream.append(item)
        for record_type, points in by_band.get(frame_band, []):
            stream.append((record_type, encode_record(points)))
        stream.append((TYPE_MARKER, encode_marker()))
    return stream


# Model side

class CountingRasterizer(Rasterizer):
    """The model, counting records dropped for overflow."""

    def __init__(self):
        super().__init__()
        self.overflow_drops = 0

    def _insert(self, record):
        before = self.stat_dropped
        dropping = self.dropping
        super()._insert(record)
        if self.dropping and (dropping or self.stat_dropped != before):
            self.overflow_drops += 1


IDLE = "idle"
PACE = 400


def expected(stream):
    """Model results and decoder beats; ("idle", n) items delay the next beat."""
    model = CountingRasterizer()
    decoder = Decoder()
    beats = []
    delay = 0
    for record_type, data in stream:
        if record_type == IDLE:
            delay += data
            continue
        model.push(record_type, data)
        produced, _ = decoder.push(record_type, data)
        for beat in produced:
            beats.append((beat, delay))
            delay = 0
    return model, beats


def write_beats(path, beats):
    with open(path, "w") as handle:
        for beat, delay in beats:
            fields = [beat.kind, beat.last, *beat.cx, *beat.cy, beat.k, beat.winding, beat.hop, beat.gain, delay]
            handle.write(" ".join(str(value) for value in fields) + "\n")


def read_result(path):
    rows = []
    events = []
    end = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "row":
                parts = []
                for item in words[6:]:
                    lane, values = item.split(":")
                    x0, y0, x1, y1, slope, winding = (int(value) for value in values.split(","))
                    parts.append((x0, y0, x1, y1, slope, winding))
                rows.append({"index": int(words[1]), "cycle": int(words[2]), "first": int(words[3]),
                             "apply": int(words[4]), "unheld": int(words[5]), "parts": parts})
                events.append(("row", int(words[2]), len(rows) - 1))
            elif words[0] == "cfg":
                events.append(("cfg", int(words[1]), (int(words[2]), int(words[3]))))
            elif words[0] in ("drop", "overflow", "marker"):
                events.append((words[0], int(words[1]), None))
            elif words[0] == "reset":
                rows = []
                events = []
            elif words[0] == "end":
                end = [int(value) for value in words[1:]]
    return rows, events, end


def run_case(name, stream, hold=0, gap=0, burst=0, seed=1, cycles=400000, after_reset=None, reset_at=0,
             pattern=None):
    model, beats = expected(stream)
    restart = len(beats)
    if after_reset is not None:
        model, second = expected(after_reset)
        beats = beats + second
    stimulus = BUILD / f"{name}.beats"
    result = BUILD / f"{name}.result"
    write_beats(stimulus, beats)
    command = [str(BINARY), "--stimulus", str(stimulus), "--result", str(result),
               "--seed", str(seed), "--hold", str(hold), "--gap", str(gap),
               "--burst", str(burst), "--cycles", str(cycles)]
    if TRACE:
        command += ["--trace", str(BUILD / f"{name}.vcd")]
    if pattern:
        command += ["--hold-on", str(pattern[0]), "--hold-off", str(pattern[1])]
    if after_reset is not None:
        command += ["--reset-at", str(reset_at), "--restart", str(restart)]
    subprocess.run(command, check=True)
    rows, events, end = read_result(result)
    if after_reset is not None:
        beats = beats[restart:]
        end[1] -= restart
    return model, beats, rows, events, end


def check(name, model, beats, rows, events, end):
    problems = []
    marked = len(model.band_gains)
    if end[1] != len(beats):
        problems.append(f"only {end[1]} of {len(beats)} beats taken")
    if len(rows) != marked * BAND_ROWS:
        problems.append(f"{len(rows)} rows, expected {marked * BAND_ROWS}")

    # Parts of every row as multisets
    for row in rows:
        want = Counter(model.row_parts.get(row["index"], []))
        got = Counter(row["parts"])
        if want != got:
            missing = list((want - got).elements())[:3]
            extra = list((got - want).elements())[:3]
            problems.append(f"row {row['index']}: missing {missing} extra {extra}")
            if len(problems) > 8:
                break

    # Rows at least eight cycles apart
    for before, after in zip(rows, rows[1:]):
        if after["cycle"] - before["cycle"] < 8:
            problems.append(f"rows {before['index']} and {after['index']} only "
                            f"{after['cycle'] - before['cycle']} cycles apart")
            break

    # Gains as the tiles would apply them
    shadow = [255] * 8
    active = [255] * 8
    for kind, _, value in sorted(events, key=lambda event: (event[1], event[0] == "row")):
        if kind == "cfg":
            hop, data = value
            for tile in range(8):
                if hop == 15 or hop == tile:
                    shadow[tile] = data
        elif kind == "row":
            row = rows[value]
            if row["apply"]:
                active = list(shadow)
            band = row["index"] // BAND_ROWS
            if band < marked and tuple(active) != tuple(model.band_gains[band]):
                problems.append(f"row {row['index']}: gains {active}, expected {model.band_gains[band]}")
                break

    drops = sum(1 for event in events if event[0] == "drop")
    if drops != model.overflow_drops:
        problems.append(f"{drops} overflow drops, expected {model.overflow_drops}")
    overflows = sum(1 for event in events if event[0] == "overflow")
    if (overflows > 0) != model.stat_overflow:
        problems.append(f"overflow seen {overflows} times, model {model.stat_overflow}")

    parts = sum(len(row["parts"]) for row in rows)
    status = "passed" if not problems else "FAILED"
    print(f"curves: {name}: {len(rows)} rows, {parts} parts, {end[0]} cycles: {status}", flush=True)
    for problem in problems[:8]:
        print(f"curves:   {problem}")
    return not problems


# Cases

def random_shapes(rng, bands, density):
    records = []
    for _ in range(density * bands):
        cx = rng.uniform(12, 244) * PX
        cy = rng.uniform(4, bands * BAND_ROWS - 12) * PX
        kind = rng.random()
        if kind < 0.4:
            records.extend(arc_records(cx, cy, rng.uniform(1, 9) * PX, pieces=rng.choice([4, 8, 12])))
        elif kind < 0.7:
            width = rng.uniform(1, 30) * PX
            height = rng.uniform(1, 30) * PX
            corners = [(cx, cy), (cx + width, cy + rng.uniform(-4, 4) * PX),
                       (cx + width, cy + height), (cx + rng.uniform(-3, 3) * PX, cy + height)]
            records.extend(polygon_records(corners, piece=rng.uniform(0.5, 7.5)))
        else:
            records.extend(bspline_records(cx, cy, rng.uniform(2, 10) * PX, count=rng.choice([8, 12, 16]),
                                           wobble=0.2, rng=rng))
    return records


def case_basic():
    records = polygon_records([(10 * PX, 3 * PX), (30 * PX, 3 * PX), (30 * PX, 20 * PX), (10 * PX, 20 * PX)])
    records += arc_records(100 * PX, 16 * PX, 6 * PX)
    return banded_stream(records, bands=2)


def case_random(seed, bands=4, density=12):
    rng = random.Random(seed)
    return banded_stream(random_shapes(rng, bands, density), bands=bands)


def case_gains(seed):
    rng = random.Random(seed)
    configs = {}
    for band in range(1, 6):
        items = []
        for _ in range(rng.randint(0, 3)):
            tile = rng.choice([None, 0, 1, 2, 3, 4, 5, 6, 7])
            items.append((TYPE_CONFIG, encode_config(rng.randint(0, 255), tile)))
        configs[band] = items
    return banded_stream(random_shapes(rng, 6, 4), bands=6, configs=configs)


def case_frame_wrap():
    records = polygon_records([(20 * PX, 2030 * PX), (40 * PX, 2030 * PX), (40 * PX, 2046 * PX), (20 * PX, 2046 * PX)])
    stream = banded_stream(records, bands=64)
    records = polygon_records([(60 * PX, 2 * PX), (70 * PX, 2 * PX), (70 * PX, 9 * PX), (60 * PX, 9 * PX)])
    return stream + banded_stream(records, bands=2)


def case_overflow():
    records = []
    for index in range(300):
        x = (4 + (index % 60) * 4) * PX
        y = (1 + (index // 60) * 5) * PX
        records.append(line_record(x, y, x + PX, y + 5 * PX))
        records.append(line_record(x + 2 * PX, y + 5 * PX, x + 2 * PX, y))
    stream = banded_stream(records, bands=1)
    records = polygon_records([(10 * PX, 40 * PX), (30 * PX, 40 * PX), (30 * PX, 50 * PX), (10 * PX, 50 * PX)])
    return stream + banded_stream(records, bands=1, first_band=1)


def case_pool_wait():
    records = []
    for band in range(3):
        for index in range(180):
            x = (4 + (index % 60) * 4) * PX
            y = (band * BAND_ROWS + 2 + (index // 60) * 9) * PX
            records.append(line_record(x, y, x + PX, y + 7 * PX))
            records.append(line_record(x + 2 * PX, y + 7 * PX, x + 2 * PX, y))
    return banded_stream(records, bands=3)


def case_spill(seed, bands=3):
    """Tall lines crowded into the same rows, so that more than 8 curves of an engine continue."""
    rng = random.Random(seed)
    records = []
    for band in range(bands):
        for _ in range(rng.randrange(20, 28)):
            x = rng.uniform(4, 250) * PX
            y = (band * BAND_ROWS + rng.uniform(0, 6)) * PX
            records.append(line_record(x, y, x + rng.uniform(-6, 6) * PX, y + rng.uniform(3, 8) * PX))
    return banded_stream(records, bands=bands)


def case_spill_full():
    """Rows whose new curves continue while all 16 store entries are held.

    Sixteen curves start in row 3 and are kept through rows 4 and 5. The six
    curves that start in row 4 and the four of row 5 continue, so each is
    spilled, read again from its spill list and, in row 5, spilled again while
    the walk already reads the next row's new curves.
    """
    records = []
    for index in range(16):
        x = (6 + 15 * index) * PX
        records.append(line_record(x, round(3.8 * PX), x + 3, round(5.6 * PX)))
    for index in range(6):
        x = (12 + 40 * index) * PX
        records.append(line_record(x, round(4.5 * PX), x - 5, round(6.3 * PX)))
    for index in range(4):
        x = (30 + 55 * index) * PX
        records.append(line_record(x, round(5.2 * PX), x + 4, round(6.9 * PX)))
    return banded_stream(records, bands=1)


def case_overflow_split():
    """511 one-curve records, then a record that splits while one pool entry is free.

    Nothing is marked, so no entry can be freed: the split record starts the
    overflow, and the one-curve record behind it is dropped with it.
    """
    records = []
    for index in range(511):
        x = (4 + (index % 60) * 4) * PX
        y = (1 + (index // 60) * 3) * PX
        records.append(line_record(x, y, x + PX, y + 2 * PX))
    records.append(line_record(120 * PX, 5 * PX, 120 * PX, 12 * PX))
    records.append(line_record(200 * PX, 7 * PX, 201 * PX, 8 * PX))
    stream = [(record_type, encode_record(points)) for record_type, points in records]
    stream.append((TYPE_MARKER, encode_marker()))
    records = polygon_records([(10 * PX, 40 * PX), (30 * PX, 40 * PX), (30 * PX, 50 * PX), (10 * PX, 50 * PX)])
    return stream + banded_stream(records, bands=1, first_band=1)


def pool_steps_records(bands):
    """Rows with four new curves of 2, 6, 2 and 6 steps in them, in that order.

    The pool rule puts the two short curves on one pool and the two long ones
    on the other, so 12 of the row's 16 steps fall on one pool's curves. An
    engine that steps only its own pool's new curves takes 12 cycles. The long
    curves have 3 steps left in the next row.
    """
    records = []
    for row in range(4, bands * BAND_ROWS - 2, 3):
        top = row * PX
        shift = (row % 5) * 4
        records.append(line_record(300 + shift, top + 1, 309 + shift, top + 15))
        records.append(line_record(60 + shift, top + 1, 150 + shift, top + 23))
        records.append(line_record(2300 + shift, top + 1, 2309 + shift, top + 15))
        records.append(line_record(3000 + shift, top + 1, 3090 + shift, top + 23))
    return records


def case_pool_steps(bands=2):
    stream = banded_stream(pool_steps_records(bands), bands=bands)
    return stream, set(range(4, bands * BAND_ROWS - 2, 3))


def kept_steps_records(bands, pattern=(0, 1, 0, 0, 0, 1, 0, 1, 0, 1, 0, 0)):
    """Rows of 12 kept curves, four of them with 2 steps in the row and the rest with 1.

    The curves start low in the row before with one step there. The eight
    curves on their last step are taken after the four others, so both
    engines end the row at 8 cycles.
    """
    records = []
    for row in range(2, bands * BAND_ROWS - 2, 3):
        top = (row - 1) * PX
        for index, two in enumerate(pattern):
            x = (8 + 20 * index + row % 3) * PX
            if two:
                records.append(line_record(x, top + 14, x + 2, top + 30))
            else:
                records.append(line_record(x, top + 13, x + 1, top + 19))
    return records


def case_kept_steps(bands=2):
    stream = banded_stream(kept_steps_records(bands), bands=bands)
    return stream, set(range(2, bands * BAND_ROWS - 2, 3))


def kept_lengths_records(bands):
    """Rows of four kept visits with 2, 6, 2 and 6 steps, the short ones on one pool.

    Each curve starts in the row before. The two short lines have 2 steps and
    the two long ones 8 shallow steps, of which 6 fall in the row. The pool
    rule puts the short lines on one pool and the long ones on the other, so
    one engine writes the two short visits to its end of the store. Engines
    that each take their own end of the store and never share a visit step
    both short visits and then a long one on one engine, in 10 cycles.
    """
    records = []
    for row in range(2, bands * BAND_ROWS - 2, 3):
        edge = row * PX
        shift = (row % 5) * 4
        for index in range(2):
            short = (12 + 70 * index) * PX + shift
            shallow = (40 + 70 * index) * PX + shift
            records.append(line_record(short, edge - 2, short + 2, edge + 14))
            records.append(line_record(shallow, edge - 5, shallow + 96, edge + 10))
    return records


def case_kept_lengths(bands=2):
    stream = banded_stream(kept_lengths_records(bands), bands=bands)
    return stream, set(range(2, bands * BAND_ROWS - 2, 3))


def one_long_records(bands, count=10):
    """Rows of ten kept curves, one with 7 steps in the row and nine on their last step.

    The curves start low in the row before. The long line moves one place on
    in the record order from row to row, so its entry lies at either end of
    the store or between the last-step entries. With one entry of more than
    one step left due beside last-step entries, engine 0 takes the long entry
    and engine 1 the highest last-step one, and the row takes 8 cycles.
    """
    records = []
    for group, row in enumerate(range(2, bands * BAND_ROWS - 2, 3)):
        top = (row - 1) * PX
        for index in range(count):
            x = (6 + 24 * index + row % 3) * PX
            if index == group % count:
                records.append(line_record(x, top + 14, x + 6 * PX, top + 28))
            else:
                records.append(line_record(x, top + 13, x + 1, top + 19))
    return records


def case_kept_one_long(bands=2):
    stream = banded_stream(one_long_records(bands), bands=bands)
    return stream, set(range(2, bands * BAND_ROWS - 2, 3))


def late_write_records(bands, three=True):
    """Rows whose kept curve reached the edge in the row-end cycle of the row before.

    In row p one pool holds new curves of 2 and 4 steps and then a shallow
    line with 2 steps in row p and 6 in row p + 1, so its visit reaches the
    edge in the row-end cycle while that pool's new curve of row p + 1 waits.
    Row p + 1 starts a curve of 1 step on that pool and, with three set, one
    of 3 steps on the other. A design that writes the line back takes it from
    the row's second cycle and steps it from the third. Without the 3-step
    curve both engines can be free before the entry can be taken, and a design
    that lets them end the row then steps the line two rows late.
    """
    records = []
    for group, row in enumerate(range(2, bands * BAND_ROWS - 3, 4)):
        top = row * PX
        edge = (row + 1) * PX
        x = 8 * PX + (group % 3) * 5
        records.append(line_record(x + 80 * PX, edge - 6, x + 86 * PX, edge + 18))
        records.append(line_record(x + 120 * PX, top + 2, x + 122 * PX, top + 6))
        records.append(line_record(x, top + 2, x + 2 * PX, top + 6))
        records.append(line_record(x + 150 * PX, top + 3, x + 151 * PX, top + 7))
        records.append(line_record(x + 40 * PX, top + 3, x + 41 * PX, top + 7))
        records.append(line_record(x + 180 * PX, top + 3, x + 181 * PX, top + 7))
        records.append(line_record(x + 60 * PX, edge + 4, x + 60 * PX, edge + 12))
        if three:
            records.append(line_record(x + 200 * PX, edge + 7, x + 202 * PX, edge + 19))
    return records


def case_late_write(bands=2):
    stream = banded_stream(late_write_records(bands), bands=bands)
    return stream, set(range(3, bands * BAND_ROWS - 2, 4))


def case_late_write_alone(bands=2):
    return banded_stream(late_write_records(bands, three=False), bands=bands)


def lone_start_records(bands):
    """Rows that start with one kept curve of 8 steps on pool 1 and a new 1-step curve on pool 0.

    The shallow line starts just above the row with a step across the edge,
    so its whole visit of 8 steps falls in the row, and it is the only entry
    due when the row starts. A design in which engine 1 waits for engine 0 on
    a lone entry at the row end takes the line in the row's first cycle and
    the row in 9 cycles. A short line above the first group turns the pool
    rule, so that every line lands on pool 1.
    """
    records = [line_record(208 * PX, 1 * PX + 4, 208 * PX, 1 * PX + 10)]
    for group, row in enumerate(range(2, bands * BAND_ROWS - 3, 4)):
        edge = (row + 1) * PX
        x = 8 * PX + (group % 3) * 5
        records.append(line_record(x + 80 * PX, edge - 1, x + 86 * PX, edge + 14))
        records.append(line_record(x + 60 * PX, edge + 4, x + 60 * PX, edge + 12))
    return records


def case_lone_start(bands=2):
    stream = banded_stream(lone_start_records(bands), bands=bands)
    return stream, set(range(3, bands * BAND_ROWS - 2, 4))


def condition_rows(records, bands):
    """Per row and pool: visits, write-backs and steps, with the pool rule replayed."""
    counts = {}
    usage = {}
    last_pool = 1
    for record_type, points in records:
        control = widen(record_type, points)
        if is_horizontal(control):
            continue
        control, _ = orient(control)
        for curve_points, k in record_curves(control):
            ys = [y for _, y in curve_points]
            start = ys[0] >> 8
            count = counts.setdefault(start, [0, 0])
            pool = 1 if count[1] < count[0] or (count[1] == count[0] and last_pool == 0) else 0
            count[pool] += 1
            last_pool = pool
            end = max(start, (ys[3] - 1) >> 8)
            points_y = axis_points(*ys, k)
            n = 1 << k
            for row in range(start, end + 1):
                first = 0
                if row > start:
                    first = next(j for j in range(n) if points_y[j + 1] > 256 * row)
                last = n - 1
                for j in range(first, n):
                    if points_y[j + 1] >= 256 * (row + 1):
                        last = j
                        break
                entry = usage.setdefault((row, pool), [0, 0, 0])
                entry[0] += 1
                entry[1] += 1 if end > row else 0
                entry[2] += last - first + 1
    inside = set()
    for row in range(bands * BAND_ROWS):
        fits = True
        for pool in range(2):
            visits, writebacks, steps = usage.get((row, pool), [0, 0, 0])
            if visits + writebacks > 8 or steps > 8:
                fits = False
        if fits:
            inside.add(row)
    return inside


def workload_records(lines, bands, seed):
    """Lines of 6 px pieces from row edges: eight steps of 0.75 px, two a row."""
    rng = random.Random(seed)
    records = []
    bottom = bands * BAND_ROWS - 6
    for line in range(lines):
        x = (8 + line * 30 + rng.uniform(0, 4)) * PX
        y = rng.randrange(0, 6)
        up = line % 2 == 1
        while y + 6 <= bottom:
            drift = rng.uniform(-1, 1) * PX
            top = y * PX
            low = (y + 6) * PX
            if up:
                records.append(line_record(x + drift, low, x, top))
            else:
                records.append(line_record(x, top, x + drift, low))
            x += drift
            y += 6
    records.sort(key=start_row)
    return records


def case_workload(seed, lines=8, bands=7):
    records = workload_records(lines, bands, seed)
    inside = condition_rows(records, bands)
    stream = []
    for record_type, points in records:
        stream.append((record_type, encode_record(points)))
    stream.extend((TYPE_MARKER, encode_marker()) for _ in range(bands))
    return stream, inside


def case_dr3(rows=32):
    """Eight edges that each change segment half way down every row."""
    records = []
    for edge in range(8):
        x = (10 + edge * 30) * PX
        y = 0
        while y < rows * PX:
            top = y
            middle = y + PX // 2 if y == 0 else y + PX
            records.append(line_record(x, top, x, min(middle, rows * PX)))
            y = middle
    return banded_stream(records, bands=rows // BAND_ROWS)


def hole_records(cx, cy, radius=15, corner=10):
    """Contact hole as a closed B-spline of eight points, joints at the poles (1/16 px)."""
    ring = [(radius, 0), (corner, corner), (0, radius), (-corner, corner),
            (-radius, 0), (-corner, -corner), (0, -radius), (corner, -corner)]
    points = [(round(cx) + x, round(cy) + y) for x, y in ring]
    return [(TYPE_BSPLINE, [points[(index + offset) % 8] for offset in range(4)]) for index in range(8)]


def case_holes(bands=8):
    """A hole on every row edge from the third band on: eight new curves a row."""
    records = []
    for edge in range(2 * BAND_ROWS + 1, bands * BAND_ROWS):
        x = 32 * (edge % 8) + 11 + 4 * ((edge // 8) % 4)
        records.extend(hole_records(x * PX, edge * PX))
    return banded_stream(records, bands=bands)


def row_times(rows, select, key="cycle"):
    times = []
    for before, after in zip(rows, rows[1:]):
        if after["index"] in select:
            times.append(after[key] - before[key])
    return times


def short_records(per_row, rows, seed):
    """Lines of 0.75 px, one step each, per_row of them starting in every row."""
    rng = random.Random(seed)
    records = []
    for row in range(rows):
        for index in range(per_row):
            x = (4 + index * 248 / per_row + rng.uniform(0, 3)) * PX
            y = row * PX + rng.randrange(0, 4)
            records.append(line_record(x, y, x + rng.randrange(-3, 4), y + 12))
    return records


def case_short():
    """Eight first reads and eight steps on each engine in a row, inserted ahead of the raster."""
    records = short_records(16, BAND_ROWS - 4, 23)
    inside = condition_rows(records, 1)
    stream = [(record_type, encode_record(points)) for record_type, points in records]
    stream.append((TYPE_MARKER, encode_marker()))
    return stream, inside


def rectangle_edges(left, right, top, bottom):
    """Both side edges of a rectangle, cut at every half row (px)."""
    levels = [top] + [row + 0.5 for row in range(top, bottom)] + [bottom]
    records = []
    for upper, lower in zip(levels, levels[1:]):
        records.append(line_record(left * PX, lower * PX, left * PX, upper * PX))
        records.append(line_record(right * PX, upper * PX, right * PX, lower * PX))
    return records


def dr3_records(bands):
    """Four rectangles from the second band on: eight edges that change segment in every row."""
    records = []
    for left, right in ((10.3, 30.6), (70.1, 93.8), (131.4, 150.2), (201.9, 240.5)):
        records.extend(rectangle_edges(round(left * PX) / PX, round(right * PX) / PX, BAND_ROWS, bands * BAND_ROWS))
    records.sort(key=start_row)
    return records


def dr3_stream(bands=5, pace=0, lead=2):
    """The testbench's dr3 rows, each band sent before its marker. With pace set,
    the bands after the lead spread their records over pace cycles each."""
    stream = banded_stream(dr3_records(bands), bands=lead)
    later = banded_stream(dr3_records(bands), bands=bands - lead, first_band=lead)
    if not pace:
        return stream + later
    band_records = [item for item in later if item[0] != TYPE_MARKER]
    per_band = max(1, len(band_records) // (bands - lead - 1))
    spare = max(pace - per_band, 0)
    index = 0
    for record_type, data in later:
        if record_type != TYPE_MARKER:
            gap = spare * (index + 1) // per_band - spare * index // per_band
            if gap:
                stream.append((IDLE, gap))
            index += 1
        stream.append((record_type, data))
    return stream


def dr3_steady(bands=5):
    """Rows of the testbench's window, bands 2 to 4, except each band's first row.

    A band's records and marker are 257 input items, one more than the band's
    256 cycles, so the raster may wait for a band's marker at its first row."""
    return {row for row in range(2 * BAND_ROWS + 1, bands * BAND_ROWS) if row % BAND_ROWS}


def case_dr3_streamed():
    return dr3_stream(), dr3_steady()


def case_dr3_paced():
    """dr3 with the bands after the first two spread evenly over PACE cycles each."""
    return dr3_stream(pace=PACE), dr3_steady()


def uneven_records(bands):
    """Rows of 16 steps, 12 of them on one pool's curves.

    A 6 px line of 8 steps and a 2 px line of 4 steps start on every row edge,
    the long one first. Each gives two steps in every row it crosses. The pool
    rule sends the first curve of a row to the pool the previous row's second
    curve did not take, so all long lines share one pool.
    """
    records = []
    for row in range(bands * BAND_ROWS - 6):
        long_x = (6 + 40 * (row % 6) + (row % 5)) * PX
        short_x = (26 + 120 * (row % 2) + (row % 7)) * PX
        records.append(line_record(long_x, row * PX, long_x, (row + 6) * PX))
        records.append(line_record(short_x, row * PX, short_x, (row + 2) * PX))
    return records


def case_uneven(bands=3):
    records = uneven_records(bands)
    stream = [(record_type, encode_record(points)) for record_type, points in records]
    stream.extend((TYPE_MARKER, encode_marker()) for _ in range(bands))
    return stream, set(range(8, bands * BAND_ROWS - 8))


def bar_side(x, levels, upward):
    """A vertical side at x px cut at the given row levels, in contour order."""
    records = [line_record(x * PX, upper * PX, x * PX, lower * PX) for upper, lower in zip(levels, levels[1:])]
    if upward:
        records = [(kind, list(reversed(points))) for kind, points in reversed(records)]
    return records


def kept_order_records(bands):
    """The testbench's uneven bars: rows of 16 steps whose kept visits have 3, 3, 3, 2 and 1 steps.

    Four sides are cut every 4 rows a quarter row below the edge, staggered by a
    row, into lines of 8 steps, and two more every 2 rows on the edge into lines
    of 4 steps. Each row starts one long line and one short one, on opposite
    pools, and keeps three long lines with 3 steps in it, one on its last step
    and one short line with 2.
    """
    top = 2.25
    bottom = bands * BAND_ROWS - 3.75
    records = []
    for phase, x in enumerate((20.5, 28.5, 60.5, 68.5)):
        levels = [top] + [top + level for level in range(phase + 1, int(bottom - top), 4)] + [bottom]
        records += bar_side(x, levels, phase % 2 == 0)
    for phase, x in enumerate((100.5, 104.5)):
        levels = [top] + [float(level) for level in range(int(top) + phase + 1, int(bottom), 2)] + [bottom]
        records += bar_side(x, levels, phase % 2 == 0)
    records.sort(key=start_row)
    return records


def case_kept_order(bands=3):
    stream = banded_stream(kept_order_records(bands), bands=bands)
    return stream, set(range(BAND_ROWS, bands * BAND_ROWS - 8))


# Hold patterns as (on, off) cycles, or a random hold with its percentage and longest burst
HOLD_PATTERNS = [
    ("none", {}),
    ("1/1", {"pattern": (1, 1)}),
    ("2/2", {"pattern": (2, 2)}),
    ("3/1", {"pattern": (3, 1)}),
    ("1/3", {"pattern": (1, 3)}),
    ("random", {"hold": 50, "seed": 8}),
    ("random bursts", {"hold": 30, "burst": 4, "seed": 9}),
]


def hold_throughput():
    """The workloads under short hold patterns, rows timed in unheld cycles."""
    lines, lines_inside = case_workload(22, bands=3)
    short, short_inside = case_short()
    paced, paced_steady = case_dr3_paced()
    uneven, uneven_steady = case_uneven()
    bars, bars_steady = case_kept_order()
    steps, steps_steady = case_kept_steps()
    one_long, one_long_steady = case_kept_one_long()
    workloads = [("lines", lines, lines_inside, 8), ("short", short, short_inside, 2),
                 ("paced", paced, paced_steady, 0), ("uneven", uneven, uneven_steady, 0),
                 ("kept_order", bars, bars_steady, 0), ("kept_steps", steps, steps_steady, 0),
                 ("kept_one_long", one_long, one_long_steady, 0)]
    ok = True
    for workload, stream, inside, first_row in workloads:
        for label, options in HOLD_PATTERNS:
            name = f"hold_{workload}_" + label.replace("/", "_").replace(" ", "_")
            model, beats, rows, events, end = run_case(name, stream, cycles=60000, **options)
            passed = check(name, model, beats, rows, events, end)
            wanted = {row for row in inside if row >= first_row}
            times = row_times(rows, wanted, key="unheld")
            slow = [time for time in times if time != 8]
            mean = sum(times) / max(1, len(times))
            print(f"curves: hold {workload} {label}: {len(times)} of {len(wanted)} steady rows done, "
                  f"{mean:.2f} unheld cycles a row, longest {max(times, default=0)}, "
                  f"{len(slow)} rows not at 8", flush=True)
            ok = ok and passed and not slow and len(times) > 0
    return ok


def case_paired(make):
    records, bands, pattern = make()
    return banded_stream(records, bands=bands), pattern


def claim_times(rows, key="unheld"):
    """Time of each row from row 2 on, since row 0 ends as soon as the raster has fetched it."""
    times = {}
    for before, after in zip(rows, rows[1:]):
        if after["index"] >= 2:
            times[after["index"]] = after[key] - before[key]
    return times


def claim_case(name, stream, pattern, holds, cycles=60000):
    """Rows inside the row claim at 8 cycles, or 8 unheld cycles, under each hold."""
    claim = Rows(stream)
    ok = True
    for row in sorted(pattern):
        print(f"curves: {name}: {claim.describe(row)}")
        reason = claim.inside(row)
        if reason:
            print(f"curves:   row {row} of the pattern is outside the claim: {reason}")
            ok = False
    inside = {row for row in range(2, claim.bands * BAND_ROWS) if claim.inside(row) is None}
    for label, options in holds:
        run = f"{name}_" + label.replace("/", "_").replace(" ", "_")
        model, beats, rows, events, end = run_case(run, stream, cycles=cycles, **options)
        passed = check(run, model, beats, rows, events, end)
        times = claim_times(rows)
        wanted = [times[row] for row in sorted(pattern) if row in times]
        others = [times[row] for row in sorted(inside - pattern) if row in times]
        slow = [row for row in sorted(inside) if row in times and times[row] != 8]
        print(f"curves: {name} {label}: pattern rows {dict(sorted(Counter(wanted).items()))}, "
              f"other rows inside the claim {dict(sorted(Counter(others).items()))}", flush=True)
        if slow:
            print("curves:   rows not at 8: " + ", ".join(f"{row} ({times[row]})" for row in slow[:12]))
        if len(wanted) != len(pattern):
            print(f"curves:   {len(pattern) - len(wanted)} rows of the pattern not finished")
        ok = ok and passed and not slow and len(wanted) == len(pattern)
    return ok


def random_rows_case():
    """Rows of random records, every row inside the row claim at 8 cycles."""
    frames = throughput_cases.random_rows_records(41, 5)
    plain = []
    for frame, records in enumerate(frames):
        plain += banded_stream(records, bands=64, first_band=64 * frame)

    # Classify the rows and count their visits
    claim = Rows(plain)
    rows_total = claim.bands * BAND_ROWS
    reasons = Counter()
    inside = set()
    for row in range(2, rows_total):
        reason = claim.inside(row)
        if reason is None:
            inside.add(row)
        else:
            reasons[reason.split(":")[0]] += 1
    steps = Counter(claim.steps[row] for row in range(rows_total))
    print(f"curves: random_rows: {rows_total} rows, {sum(len(records) for records in frames)} records, "
          f"steps a row {dict(sorted(steps.items()))}")
    new = sum(len(lists[0]) + len(lists[1]) for lists in claim.new.values())
    kept = [visit for visits in claim.kept.values() for visit in visits]
    going = sum(1 for _, on in kept if on)
    last = sum(1 for steps, on in kept if not on and steps == 1)
    print(f"curves: random_rows: {new} new visits, {going} kept visits going on, "
          f"{len(kept) - going - last} ending and {last} last steps")
    print(f"curves: random_rows: {len(inside)} rows inside the claim, outside {dict(reasons)}", flush=True)

    # Run without a hold and under random bursts, leaving out rows that the input timing of the run puts outside
    ok = True
    for label, options in (("none", {}), ("random bursts", {"hold": 30, "burst": 4, "seed": 9})):
        run = "random_rows_" + label.replace(" ", "_")
        model, beats, rows, events, end = run_case(run, plain, cycles=800000, **options)
        passed = check(run, model, beats, rows, events, end)
        times = claim_times(rows)
        timing = claim.run_outside(rows, events)
        counted = inside - set(timing)
        wanted = Counter(times[row] for row in counted if row in times)
        others = Counter(time for row, time in times.items() if row not in counted)
        slow = sorted(row for row in counted if row in times and times[row] != 8)
        print(f"curves: random_rows {label}: {len(inside & set(timing))} rows outside by this run's input timing "
              f"{dict(Counter(timing[row] for row in inside & set(timing)))}")
        print(f"curves: random_rows {label}: {sum(wanted.values())} rows inside the claim, times "
              f"{dict(sorted(wanted.items()))}; rows outside it {dict(sorted(others.items()))}", flush=True)
        if slow:
            print("curves:   rows not at 8: " + ", ".join(f"{row} ({times[row]})" for row in slow[:12]))
        ok = ok and passed and not slow and sum(wanted.values()) == len(counted)
    return ok


def main():
    global BUILD, BINARY
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--only", default="")
    parser.add_argument("--build-dir", type=Path, default=BUILD, help="build folder")
    parser.add_argument("--trace", action="store_true", help="build with tracing and dump each case")
    parser.add_argument("--rows", action="store_true", help="print the row times of the throughput cases")
    arguments = parser.parse_args()
    BUILD = arguments.build_dir.resolve()
    BINARY = BUILD / "obj" / "Vras_curve_unit"
    global TRACE
    TRACE = arguments.trace
    if not arguments.no_build:
        build(trace=arguments.trace)

    passed = 0
    failed = 0
    cases = [
        ("basic", lambda: case_basic(), {}),
        ("random", lambda: case_random(11), {}),
        ("random_hold", lambda: case_random(12), {"hold": 20, "burst": 6, "seed": 3}),
        ("random_gaps", lambda: case_random(13, bands=3, density=20), {"gap": 60, "hold": 5, "seed": 4}),
        ("gains", lambda: case_gains(14), {"hold": 10, "burst": 20, "seed": 5}),
        ("frame_wrap", lambda: case_frame_wrap(), {}),
        ("overflow", lambda: case_overflow(), {}),
        ("pool_wait", lambda: case_pool_wait(), {"hold": 10, "seed": 6}),
        ("spill_hold", lambda: case_spill(31), {"pattern": (1, 1)}),
        ("spill_bursts", lambda: case_spill(32), {"hold": 30, "burst": 4, "seed": 10}),
        ("spill_full", lambda: case_spill_full(), {}),
        ("spill_full_hold", lambda: case_spill_full(), {"pattern": (1, 1)}),
        ("overflow_split", lambda: case_overflow_split(), {}),
        ("late_write_alone", lambda: case_late_write_alone(), {}),
        ("reset", lambda: case_random(15, bands=3, density=20),
         {"hold": 10, "seed": 7, "reset_at": 1500, "after_reset": case_random(16, bands=2, density=12)}),
    ]
    for name, make, options in cases:
        if arguments.only and arguments.only != name:
            continue
        model, beats, rows, events, end = run_case(name, make(), **options)
        if check(name, model, beats, rows, events, end):
            passed += 1
        else:
            failed += 1

    # Throughput inside the row condition
    if not arguments.only or arguments.only == "workload":
        stream, inside = case_workload(21)
        model, beats, rows, events, end = run_case("workload", stream)
        ok = check("workload", model, beats, rows, events, end)
        markers = [event[1] for event in events if event[0] == "marker"]
        steady = {row["index"] for row in rows if row["index"] >= 8} & inside
        times = row_times(rows, steady)
        slow = [time for time in times if time != 8]
        steps = [len(row["parts"]) for row in rows if row["index"] in steady]
        latency = rows[0]["first"] - markers[0] if rows and markers and rows[0]["first"] >= 0 else -1
        print(f"curves: workload: {len(steady)} steady rows inside the condition, "
              f"{sum(steps) / max(1, len(steps)):.1f} parts a row, "
              f"{sum(times) / max(1, len(times)):.2f} cycles a row, {len(slow)} rows over 8")
        print(f"curves: workload: first beat of row 0 {latency} cycles after its marker was taken")
        if slow:
            ok = False
            print(f"curves:   row times over 8: {Counter(slow)}")
        passed += ok
        failed += not ok

    # The same lines streamed band by band: insertions share the pool ports with the raster
    if not arguments.only or arguments.only == "streamed":
        records = workload_records(8, 7, 21)
        model, beats, rows, events, end = run_case("streamed", banded_stream(records, bands=7))
        ok = check("streamed", model, beats, rows, events, end)
        times = row_times(rows, {row["index"] for row in rows if row["index"] >= 8})
        at_eight = sum(1 for time in times if time == 8)
        print(f"curves: streamed: {sum(times) / max(1, len(times)):.2f} cycles a row, "
              f"{at_eight} of {len(times)} rows at 8")
        passed += ok
        failed += not ok

    # Eight new curves a row in the open band, at the input's full rate
    if not arguments.only or arguments.only == "holes":
        model, beats, rows, events, end = run_case("holes", case_holes())
        ok = check("holes", model, beats, rows, events, end)
        steady = {row["index"] for row in rows if row["index"] >= 3 * BAND_ROWS}
        times = row_times(rows, steady)
        slow = [time for time in times if time != 8]
        print(f"curves: holes: {sum(times) / max(1, len(times)):.2f} cycles a row from the fourth band, "
              f"{len(slow)} rows over 8")
        ok = ok and not slow
        passed += ok
        failed += not ok

    # Short hold patterns keep rows at 8 unheld cycles
    if not arguments.only or arguments.only == "hold":
        ok = hold_throughput()
        passed += ok
        failed += not ok

    # The testbench's dr3 rows with later bands inserted meanwhile, at full rate and paced,
    # rows with twelve of their sixteen steps on one pool's curves, rows of kept visits
    # of uneven lengths, and rows with one long kept visit among last steps
    for name, make in (("dr3_streamed", lambda: case_dr3_streamed()), ("dr3_paced", lambda: case_dr3_paced()),
                       ("uneven", lambda: case_uneven()), ("kept_order", lambda: case_kept_order()),
                       ("kept_steps", lambda: case_kept_steps()), ("kept_one_long", lambda: case_kept_one_long())):
        if arguments.only and arguments.only != name:
            continue
        stream, steady = make()
        model, beats, rows, events, end = run_case(name, stream)
        ok = check(name, model, beats, rows, events, end)
        times = row_times(rows, steady)
        slow = [time for time in times if time != 8]
        every = row_times(rows, {row["index"] for row in rows if row["index"] >= min(steady, default=0)})
        print(f"curves: {name}: {sum(times) / max(1, len(times)):.2f} cycles a row over {len(times)} steady rows, "
              f"longest {max(times, default=0)}, {len(slow)} rows over 8; "
              f"{sum(every) / max(1, len(every)):.2f} over all {len(every)} rows from the first steady one",
              flush=True)
        if arguments.rows:
            print("curves:   row times " + " ".join(str(time) for time in every))
        ok = ok and not slow and len(times) > 0
        passed += ok
        failed += not ok

    # Rows inside the row claim: at most 16 steps in the row and the three before it, new
    # curves split by the pool rule and the band budgets met, at 8 cycles under the hold patterns
    claims = [("pool_steps", case_pool_steps), ("kept_lengths", case_kept_lengths),
              ("late_write", case_late_write), ("lone_start", case_lone_start)]
    claims += [(name, lambda make=make: case_paired(make)) for name, make in throughput_cases.CASES]
    for name, make in claims:
        if arguments.only and arguments.only != name:
            continue
        stream, pattern = make()
        ok = claim_case(name, stream, pattern, HOLD_PATTERNS)
        passed += ok
        failed += not ok

    if not arguments.only or arguments.only == "random_rows":
        ok = random_rows_case()
        passed += ok
        failed += not ok

    if not arguments.only or arguments.only == "dr3":
        model, beats, rows, events, end = run_case("dr3", case_dr3())
        ok = check("dr3", model, beats, rows, events, end)
        times = row_times(rows, {row["index"] for row in rows if row["index"] >= 2})
        print(f"curves: dr3: {sum(times) / max(1, len(times)):.2f} cycles a row, one band inserted ahead of the raster")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
