#!/usr/bin/env python3
"""Contour decoder unit test"""

import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rasmodel import encode_record, encode_config, encode_marker
from rasmodel import decoder as model_decoder
from rasmodel.decoder import Decoder, KIND_CURVE, KIND_CONFIG

BUILD = ROOT / "build" / "unit" / "decoder"
BINARY = BUILD / "obj" / "Vras_contour_decoder"
SOURCES = [ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv", ROOT / "rtl" / "ras_clock_gate.sv",
           ROOT / "rtl" / "ras_decoder_widen.sv", ROOT / "rtl" / "ras_decoder_halve.sv",
           ROOT / "rtl" / "ras_contour_decoder.sv"]
HARNESS = Path(__file__).resolve().parent / "harness.cpp"
THREADS = 4
SEED = 4711
ORDINARY_RATE = 0.99
LATENCY_CYCLES = 16

BSPLINE, BEZIER, CONFIG, MARKER = 0, 1, 2, 3


def build():
    print("building the harness", flush=True)
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "-Wall",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "ras_contour_decoder", "-Mdir", str(BUILD / "obj"),
               *map(str, SOURCES), str(HARNESS)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


# stimulus

def record(points, bspline=False):
    return (BSPLINE if bspline else BEZIER, encode_record(points, bspline=bspline))


def directed():
    stream = []

    # frame edges in x and y
    stream.append(record([(0, 0), (0, 4), (0, 8), (0, 16)]))
    stream.append(record([(4096, 0), (4096, 4), (4090, 8), (4096, 16)]))
    stream.append(record([(4097, 0), (4096, 4), (4090, 8), (4096, 16)]))
    stream.append(record([(-1, 0), (0, 4), (0, 8), (0, 16)]))
    stream.append(record([(10, -1), (10, 4), (10, 8), (10, 16)]))
    stream.append(record([(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)], True))
    stream.append(record([(32767, 32767)] * 4, True))

    # spans of exactly 8 px and just over
    stream.append(record([(100, 0), (228, 30), (100, 60), (228, 128)]))
    stream.append(record([(100, 0), (229, 30), (100, 60), (228, 128)]))
    stream.append(record([(100, 0), (100, 30), (100, 60), (100, 129)]))
    stream.append(record([(0, 0), (0, 0), (192, 0), (192, 0)], True))
    stream.append(record([(0, 0), (0, 0), (192, 1), (192, 2)], True))
    stream.append(record([(0, 0), (0, 0), (192, 1), (193, 2)], True))

    # B-spline control points at the reach of the short divide
    for reach in (383, 384, 385):
        stream.append(record([(1000, 100), (1000, 100), (1000 + reach, 100), (1000 + reach, 100)], True))
        stream.append(record([(1000, 100), (1000, 100), (1000, 100 + reach), (1000, 100 + reach)], True))
        stream.append(record([(1000, 100), (1000, 100), (1000 - reach, 104), (1000 - reach, 106)], True))
    for reach in (767, 768, 769):
        stream.append(record([(1000 + reach, 100), (1000, 100), (1000, 100), (1000, 101)], True))
        stream.append(record([(1000, 100), (1000, 100), (1000, 100), (1000 - reach, 101)], True))
        stream.append(record([(1000, 100), (1000, 100 + reach // 2), (1000, 100 + reach), (1000, 100 + reach)], True))
        stream.append(record([(1000, 100), (1000, 100), (1000, 100), (1000, 100 + reach)], True))
    stream.append(record([(0, 100), (5000, 100), (-7000, 100), (9000, 100)], True))

    # step exponent thresholds, moves of 64 << k in 1/256 px
    for move in (4, 5, 8, 9, 16, 17, 32, 33, 64, 65, 128):
        stream.append(record([(500, 200), (500 + move, 200), (500 + move, 200 + move), (500, 200 + move)]))
        stream.append(record([(900, 200 + move), (900, 200), (900 - move, 200), (900 - move, 200)]))

    # records that need halving: bent in y, wide, both, and chords at the smallest size
    stream.append(record([(10, 0), (10, 20), (10, 10), (10, 30)]))
    stream.append(record([(0, 0), (4096, 4095), (0, 4095), (4096, 0)]))
    stream.append(record([(4096, 4095), (0, 0), (4096, 0), (0, 4095)]))
    stream.append(record([(0, 100), (4096, 100), (0, 101), (4096, 100)]))
    stream.append(record([(2000, 50), (2001, 49), (2002, 49), (2003, 50)]))
    stream.append(record([(2000, 50), (2000, 51), (2000, 51), (2000, 50)]))
    stream.append(record([(-16000, -3000), (4000, 2000), (100, 2000), (20000, -3000)], True))
    stream.append(record([(0, 4095), (4096, 0), (0, 0), (4096, 4095)], True))

    # a piece still not monotone at depth 9, which goes on as a chord across a row of LSBs
    stream.append(record([(1451, 1007), (1677, 1019), (1025, 1013), (1366, 1016)]))

    # rows on both sides of the frame's end, and all in the next frame, while the window wraps
    stream += [(MARKER, 0)] * 60
    stream.append(record([(16, 2040 * 16), (16, 2040 * 16), (16, 16), (16, 16)]))
    stream.append(record([(16, 2040 * 16), (16, 2041 * 16), (16, 2046 * 16), (16, 2047 * 16 + 15)]))
    stream.append(record([(16, 16), (16, 100 * 16), (16, 50 * 16), (16, 127 * 16 + 15)]))
    stream.append(record([(16, 16), (16, 100 * 16), (16, 50 * 16), (16, 128 * 16)]))
    stream += [(MARKER, 0)] * 4

    # horizontal records, also outside the frame
    stream.append(record([(10, 50), (20, 50), (30, 50), (40, 50)]))
    stream.append(record([(-100, 50), (9000, 50), (30, 50), (40, 50)], True))
    stream.append(record([(10, -5), (20, -5), (30, -5), (40, -5)]))

    # monotony
    stream.append(record([(10, 0), (10, 20), (10, 10), (10, 30)]))
    stream.append(record([(10, 30), (10, 10), (10, 20), (10, 0)]))
    stream.append(record([(10, 30), (10, 20), (10, 20), (10, 0)]))
    stream.append(record([(10, 0), (11, 0), (12, 0), (13, 1)], True))

    # start window and open band
    stream.append(record([(10, 255 * 16 + 15), (10, 256 * 16), (10, 256 * 16), (10, 257 * 16)]))
    stream.append(record([(10, 256 * 16), (10, 256 * 16), (10, 257 * 16), (10, 257 * 16)]))
    stream.append((MARKER, 0))
    stream.append(record([(10, 31 * 16 + 15), (10, 32 * 16), (10, 32 * 16), (10, 33 * 16)]))
    stream.append(record([(10, 32 * 16), (10, 32 * 16), (10, 33 * 16), (10, 33 * 16)]))
    stream.append(record([(10, 287 * 16), (10, 287 * 16), (10, 288 * 16), (10, 288 * 16)]))
    stream.append(record([(10, 288 * 16), (10, 288 * 16), (10, 289 * 16), (10, 289 * 16)]))
    stream += [(MARKER, (1 << 128) - 1)] * 62
    stream.append(record([(10, 2016 * 16), (10, 2017 * 16), (10, 2018 * 16), (10, 2019 * 16)]))
    stream.append(record([(10, 10 * 16), (10, 11 * 16), (10, 12 * 16), (10, 13 * 16)]))
    stream.append(record([(10, 223 * 16), (10, 224 * 16), (10, 225 * 16), (10, 226 * 16)]))
    stream.append(record([(10, 224 * 16), (10, 224 * 16), (10, 225 * 16), (10, 226 * 16)]))
    stream.append((MARKER, 0))
    stream.append(record([(10, 2040 * 16), (10, 2041 * 16), (10, 2042 * 16), (10, 2043 * 16)]))
    stream.append(record([(10, 0), (10, 1 * 16), (10, 2 * 16), (10, 3 * 16)]))

    # configuration words
    for tile in range(16):
        stream.append((CONFIG, encode_config(tile * 17, tile=tile)))
    for register in (0, 1, 2, 255):
        stream.append((CONFIG, encode_config(0x5A, tile=3, register=register)))
        stream.append((CONFIG, encode_config(0xA5, register=register)))
    stream.append((CONFIG, encode_config(0x33, tile=9) | (1 << 12)))
    stream.append((CONFIG, encode_config(0x44, tile=2) | ((1 << 128) - (1 << 24)) | 0xE000))
    return stream


def random_points(rng, open_band):
    """Points near the start window of the open band, mostly in contract."""
    span_x = rng.choice([4, 20, 64, 128, 128, 130, 384, 770])
    span_y = rng.choice([1, 4, 20, 64, 128, 128, 130, 384, 770])
    left = rng.randrange(-4, 4096 + 4 - span_x)
    row = (open_band * 32 + rng.randrange(-4, 260)) % 2048
    top = min(row * 16 + rng.randrange(16), 32767 - span_y)
    xs = [left + rng.randrange(span_x + 1) for _ in range(4)]
    ys = sorted(top + rng.randrange(span_y + 1) for _ in range(4))
    if rng.random() < 0.05:
        rng.shuffle(ys)
    if rng.random() < 0.5:
        ys.reverse()
    return list(zip(xs, ys))


def random_stream(rng, count, bspline_share):
    stream = []
    open_band = 0
    for _ in range(count):
        draw = rng.random()
        if draw < 0.03:
            stream.append((MARKER, rng.getrandbits(128)))
            open_band = (open_band + 1) % 64
        elif draw < 0.06:
            word = rng.getrandbits(128)
            if rng.random() < 0.8:
                word = (word & ~0xFF) | 1
            stream.append((CONFIG, word))
        else:
            bspline = rng.random() < bspline_share
            stream.append(record(random_points(rng, open_band), bspline))
    return stream


def large_points(rng, open_band):
    """Points anywhere in the window and the frame, in any order, now and then just outside."""
    span = rng.choice([16, 130, 600, 2000, 4095])
    left = rng.randrange(-2, 4096 + 2 - span)
    first_row = open_band * 32
    top = (first_row * 16 + rng.randrange(-2, 4096 + 2 - span)) % 32768
    if top + span > 32767:
        top = 0
    return [(left + rng.randrange(span + 1), top + rng.randrange(span + 1)) for _ in range(4)]


def large_stream(rng, count):
    stream = []
    open_band = 0
    for _ in range(count):
        draw = rng.random()
        if draw < 0.02:
            stream.append((MARKER, rng.getrandbits(128)))
            open_band = (open_band + 1) % 64
        else:
            stream.append(record(large_points(rng, open_band), rng.random() < 0.5))
    return stream


def ordinary_stream(rng, count, largest_k):
    """Monotone records with moves of at most 8 px, which the decoder takes one a cycle.

    With largest_k below 4 no record is split, so each gives one beat and the
    output keeps up with the input.
    """
    stream = []
    while len(stream) < count:
        bspline = rng.random() < 0.5
        points = random_points(rng, 0)
        _, data = record(points, bspline)
        control = model_decoder.widen(BSPLINE if bspline else BEZIER, points)
        ys = [y for _, y in control]
        if (model_decoder.is_horizontal(control) or not model_decoder.meets_contract(control, 0)
                or not model_decoder.is_monotone(ys)
                or max(model_decoder.largest_move([x for x, _ in control]),
                       model_decoder.largest_move(ys)) > model_decoder.SPAN_LIMIT
                or model_decoder.step_exponent(control) > largest_k):
            continue
        stream.append(record(points, bspline))
    return stream


def raw_stream(rng, count):
    stream = []
    for _ in range(count):
        record_type = rng.choice([BSPLINE, BSPLINE, BEZIER, BEZIER, CONFIG, MARKER])
        stream.append((record_type, rng.getrandbits(128)))
    return stream


def extreme_stream(rng, count):
    """Records whose widened points test the divide at the ends of its range."""
    stream = []
    for _ in range(count):
        bspline = rng.random() < 0.8
        points = [(rng.choice([-32768, 32767, rng.randrange(-32768, 32768)]),
                   rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])) for _ in range(4)]
        stream.append(record(points, bspline))
        base_x = rng.randrange(0, 4096)
        base_y = rng.randrange(0, 255 * 16)
        points = [(base_x + rng.randrange(-3, 4), base_y + rng.randrange(0, 6)) for _ in range(4)]
        points.sort(key=lambda point: point[1])
        stream.append(record(points, bspline))
    return stream


# expected output

def expected(stream):
    decoder = Decoder()
    beats = []
    drops = 0
    for record_type, data in stream:
        out, dropped = decoder.push(record_type, data)
        drops += dropped
        beats += out
    return beats, drops


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def compare(beat, line):
    kind, last, cx, cy, k, winding, hop, gain = line
    if kind != beat.kind or last != beat.last:
        return f"kind/last {kind}/{last}, want {beat.kind}/{beat.last}"
    if beat.kind == KIND_CURVE:
        got = (cx, cy, k, winding)
        want = (pack(beat.cx, 17), pack(beat.cy, 19), beat.k, beat.winding)
        if got != want:
            return f"curve got cx {cx:x} cy {cy:x} k {k} w {winding}, want " \
                   f"cx {want[0]:x} cy {want[1]:x} k {want[2]} w {want[3]}"
    elif beat.kind == KIND_CONFIG and (hop, gain) != (beat.hop, beat.gain):
        return f"configuration got hop {hop} gain {gain}, want {beat.hop} {beat.gain}"
    return None


def simulate(name, stream, seed, valid_percent, ready_percent):
    stimulus = BUILD / f"{name}.stim"
    result = BUILD / f"{name}.out"
    with open(stimulus, "w") as file:
        for record_type, data in stream:
            words = " ".join(f"{(data >> (32 * index)) & 0xFFFFFFFF:08x}" for index in (3, 2, 1, 0))
            file.write(f"{record_type} {words}\n")
    subprocess.run([str(BINARY), str(stimulus), str(result), str(seed),
                    str(valid_percent), str(ready_percent)], check=True)

    beats = []
    drops = 0
    summary = None
    for line in open(result):
        fields = line.split()
        if fields[0] == "beat":
            beats.append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16),
                          *map(int, fields[5:9])))
        elif fields[0] == "drop":
            drops += 1
        elif fields[0] == "end":
            summary = tuple(map(int, fields[1:]))
    return beats, drops, summary


def run_test(name, stream, seed, valid_percent, ready_percent, rate=None):
    want_beats, want_drops = expected(stream)
    beats, drops, (taken, count, first, last) = simulate(name, stream, seed, valid_percent, ready_percent)
    problems = []
    if taken != len(stream):
        problems.append(f"{taken} of {len(stream)} transfers taken")
    if drops != want_drops:
        problems.append(f"{drops} contract drops, want {want_drops}")
    if len(beats) != len(want_beats):
        problems.append(f"{len(beats)} beats, want {len(want_beats)}")
    for index, (want, line) in enumerate(zip(want_beats, beats)):
        problem = compare(want, line)
        if problem:
            problems.append(f"beat {index}: {problem}")
            break
    cycles = last - first + 1 if count else 0
    if rate is not None and len(stream) < rate * cycles - LATENCY_CYCLES:
        problems.append(f"{len(stream)} records in {cycles} cycles, want at least {rate} a cycle")
    print(f"{name}: {'FAIL' if problems else 'pass'} ({len(stream)} transfers, {count} beats, "
          f"{want_drops} drops, {cycles} cycles)", flush=True)
    for problem in problems:
        print(f"    {problem}")
    return not problems, cycles, count


def main():
    build()
    rng = random.Random(SEED)
    mixed = random_stream(rng, 20000, 0.5)
    large = large_stream(rng, 6000)
    ordinary = ordinary_stream(rng, 20000, 5)
    unsplit = ordinary_stream(rng, 20000, 3)
    tests = [
        ("directed", directed(), 100, 100, None),
        ("directed_stalls", directed(), 60, 40, None),
        ("random_bspline", random_stream(rng, 20000, 1.0), 90, 90, None),
        ("random_bezier", random_stream(rng, 20000, 0.0), 90, 90, None),
        ("random_mixed_full_rate", mixed, 100, 100, None),
        ("random_mixed_slow_output", mixed, 100, 15, None),
        ("random_mixed_slow_input", mixed, 20, 100, None),
        ("random_mixed_both_stall", mixed, 50, 50, None),
        ("ordinary_full_rate", unsplit, 100, 100, ORDINARY_RATE),
        ("ordinary_split_full_rate", ordinary, 100, 100, None),
        ("ordinary_slow_output", ordinary, 100, 30, None),
        ("large_full_rate", large, 100, 100, None),
        ("large_slow_output", large, 100, 10, None),
        ("large_both_stall", large, 40, 40, None),
        ("raw_words", raw_stream(rng, 20000), 80, 70, None),
        ("divide_range", extreme_stream(rng, 20000), 90, 90, None),
    ]
    passed = failed = 0
    for index, (name, stream, valid_percent, ready_percent, rate) in enumerate(tests):
        ok, cycles, count = run_test(name, stream, SEED + index, valid_percent, ready_percent, rate)
        passed += ok
        failed += not ok
        if name.endswith("full_rate") and ok:
            print(f"    {len(stream) / cycles:.3f} transfers a cycle at full rate")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
