#!/usr/bin/env python3
# Tile unit test

import argparse
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

COLUMNS = 32
STRIP_WIDTH = COLUMNS * 256
GROUPS = COLUMNS // 4

# Latencies in unheld cycles from the cycle of the west row_end beat
APPLY_STAGE = 6
CARRY_SAMPLE = 7
CARRY_VISIBLE = 8
PIXEL_VISIBLE = 10 + GROUPS


def set_columns(columns):
    global COLUMNS, STRIP_WIDTH, GROUPS, PIXEL_VISIBLE
    COLUMNS = columns
    STRIP_WIDTH = columns * 256
    GROUPS = columns // 4
    PIXEL_VISIBLE = 10 + GROUPS


class LocalReference:
    def __init__(self, module, columns):
        self.module = module
        self.columns = columns

    def finish_row(self, parts, carry_in, gain, tile):
        return self.module.finish_row(parts, carry_in, gain, tile, self.columns)


def load_reference(columns):
    model = ROOT / "model"
    if columns == 32 and (model / "rasmodel").is_dir():
        sys.path.insert(0, str(model))
        try:
            from rasmodel import tile as reference
            return reference, "model/rasmodel"
        except ImportError as error:
            print(f"reference: model/rasmodel does not import ({error}), using the local function")
    sys.path.insert(0, str(HERE))
    import tile_reference
    return LocalReference(tile_reference, columns), "tests/unit/tile/tile_reference.py"


def crossing(x0, y0, x1, boundary, inverse):
    dx = x1 - x0
    sign = (dx > 0) - (dx < 0)
    xb = x0 + sign * (((boundary - y0) * inverse) >> 8)
    return min(max(xb, min(x0, x1)), max(x0, x1))


def random_part(rng):
    # Pick x0 near strip edges, column edges, on edges or anywhere around the strip
    roll = rng.random()
    if roll < 0.15:
        x = rng.choice((0, STRIP_WIDTH)) + rng.randint(-300, 300)
    elif roll < 0.35:
        x = 256 * rng.randint(-1, COLUMNS + 1) + rng.randint(-6, 6)
    elif roll < 0.45:
        x = 256 * rng.randint(-1, COLUMNS + 1)
    elif roll < 0.50:
        x = rng.randint(-40 * 256, 72 * 256)
    else:
        x = rng.randint(-3 * 256, (COLUMNS + 3) * 256)

    # Pick dx for vertical steps, steps ending on an edge and general steps
    shape = rng.random()
    if shape < 0.12:
        dx = 0
    elif shape < 0.22:
        edge = (x >> 8) << 8
        dx = rng.choice((edge, edge + 256)) - x
        if abs(dx) > 255:
            dx = 0
    else:
        dx = rng.randint(-255, 255)

    # Pick a step that overlaps the row, dy 0 included
    if rng.random() < 0.06:
        dy = 0
        step_y0 = rng.randint(0, 256)
    else:
        dy = rng.randint(1, 255)
        step_y0 = rng.randint(1 - dy, 255)
    slope = (dy * 256) // abs(dx) if dx else 0
    inverse = (abs(dx) * 256) // dy if dy else 0

    # Clip the step to the row as the engines do
    x0, y0, x1, y1 = x, step_y0, x + dx, step_y0 + dy
    if y0 < 0:
        x0, y0 = crossing(x, step_y0, x + dx, 0, inverse), 0
    if y1 > 256:
        x1, y1 = crossing(x, step_y0, x + dx, 256, inverse), 256

    # Stress the edge clamp with slopes that no step has
    if rng.random() < 0.08:
        slope = rng.randint(0, (1 << 17) - 1)
    return (x0, y0, x1, y1, slope, rng.randint(0, 1))


def random_carry(rng):
    if rng.random() < 0.2:
        return rng.randint(-32768, 32767)
    return 256 * rng.randint(-2, 2) + rng.randint(-64, 64)


def make_rows(rng, count):
    beats = []
    rows = []
    for _ in range(count):
        length = GROUPS if rng.random() < 0.3 else rng.randint(GROUPS, 2 * GROUPS)
        density = rng.choice((0.0, 0.2, 0.5, 0.9, 1.0))
        parts = []
        for index in range(length):
            lanes = []
            for _lane in range(2):
                part = random_part(rng) if rng.random() < density else None
                lanes.append(part)
                if part is not None:
                    parts.append(part)
            beats.append({"lanes": lanes, "row_end": index == length - 1, "apply": rng.random() < 0.1})
        beats[-1]["apply"] = rng.random() < 0.25
        rows.append({"end": len(beats) - 1, "apply": beats[-1]["apply"], "parts": parts,
                     "carry_in": random_carry(rng)})
    return beats, rows


def garbage_lanes(rng):
    return {
        "lane_valid": rng.getrandbits(2), "lane_winding": rng.getrandbits(2),
        "lane_x0": rng.getrandbits(36), "lane_y0": rng.getrandbits(18),
        "lane_x1": rng.getrandbits(36), "lane_y1": rng.getrandbits(18),
        "lane_slope": rng.getrandbits(34), "row_end": rng.getrandbits(1),
        "row_apply": rng.getrandbits(1), "carry": rng.getrandbits(16),
    }


def pack_lanes(rng, beat):
    fields = garbage_lanes(rng)
    fields["lane_valid"] = 0
    for lane, part in enumerate(beat["lanes"]):
        if part is None:
            continue
        x0, y0, x1, y1, slope, winding = part
        fields["lane_valid"] |= 1 << lane
        for name, value, width in (("lane_x0", x0, 18), ("lane_y0", y0, 9), ("lane_x1", x1, 18),
                                   ("lane_y1", y1, 9), ("lane_slope", slope, 17),
                                   ("lane_winding", winding, 1)):
            mask = (1 << width) - 1
            fields[name] = (fields[name] & ~(mask << (width * lane))) | ((value & mask) << (width * lane))
    fields["row_end"] = int(beat["row_end"])
    fields["row_apply"] = int(beat["apply"])
    return fields


def make_stimulus(rng, total_rows, segments):
    cycles = []
    plan = []
    remaining = total_rows
    for number in range(segments):
        count = remaining if number == segments - 1 else rng.randint(1, max(1, remaining // 2))
        remaining -= count
        beats, rows = make_rows(rng, count)

        # End every segment but the last in mid-traffic
        if number < segments - 1:
            beats = beats[:rng.randint(max(1, len(beats) - 3 * GROUPS), len(beats))]
        else:
            beats += [{"lanes": [None, None], "row_end": False, "apply": False}] * (PIXEL_VISIBLE + 4)
        hold_rate = rng.choice((0.0, 0.1, 0.3, 0.6))
        cfg_rate = rng.choice((0.0, 0.02, 0.1))

        carry_at = {row["end"] + CARRY_SAMPLE: row["carry_in"] for row in rows}
        segment = {"rows": rows, "beat_cycles": [], "hold_rate": hold_rate, "cfg_rate": cfg_rate}
        plan.append(segment)

        # Reset, with the hold and the lanes left random
        for _ in range(rng.randint(16, 20)):
            cycle = {"rst_n": 0, "hold": rng.getrandbits(1), "segment": number, "beat": None}
            cycle.update(garbage_lanes(rng))
            cycles.append(cycle)

        for index, beat in enumerate(beats):
            while rng.random() < hold_rate:
                cycle = {"rst_n": 1, "hold": 1, "segment": number, "beat": None}
                cycle.update(garbage_lanes(rng))
                cycles.append(cycle)
            cycle = {"rst_n": 1, "hold": 0, "segment": number, "beat": index}
            cycle.update(pack_lanes(rng, beat))
            cycle["carry"] = carry_at.get(index, rng.getrandbits(16)) & 0xFFFF
            segment["beat_cycles"].append(len(cycles))
            cycles.append(cycle)

    # Add the passing bus and the configuration chain, which run in every cycle
    for cycle in cycles:
        cycle["cmap_valid"] = rng.getrandbits(1)
        cycle["cmap"] = rng.getrandbits(256)
        cycle["cfg_valid"] = int(rng.random() < plan[cycle["segment"]]["cfg_rate"])
        cycle["cfg_hop"] = rng.choice((0, 0, 15, 15, rng.randint(1, 14)))
        cycle["cfg_data"] = rng.getrandbits(8)
    return cycles, plan


def write_stimulus(path, cycles):
    with open(path, "w") as stream:
        for c in cycles:
            stream.write(f"{c['rst_n']:x} {c['hold']:x} {c['cmap_valid']:x} {c['cmap']:064x} "
                         f"{c['lane_valid']:x} {c['lane_winding']:x} {c['lane_x0']:x} {c['lane_y0']:x} "
                         f"{c['lane_x1']:x} {c['lane_y1']:x} {c['lane_slope']:x} {c['row_end']:x} "
                         f"{c['row_apply']:x} {c['carry']:x} {c['cfg_valid']:x} {c['cfg_hop']:x} "
                         f"{c['cfg_data']:x}\n")


TRACE_FIELDS = ("pix_valid", "pix_data", "cmap_valid", "cmap", "lane_valid", "lane_winding", "lane_x0",
                "lane_y0", "lane_x1", "lane_y1", "lane_slope", "row_end", "row_apply", "carry",
                "cfg_valid", "cfg_hop", "cfg_data", "scan")
HELD_FIELDS = ("pix_valid", "pix_data", "lane_valid", "lane_winding", "lane_x0", "lane_y0", "lane_x1",
               "lane_y1", "lane_slope", "row_end", "row_apply", "carry")


def read_trace(path):
    trace = []
    with open(path) as stream:
        for line in stream:
            values = [int(token, 16) for token in line.split()]
            trace.append(dict(zip(TRACE_FIELDS, values)))
    return trace


def lane_view(fields, lane):
    def take(name, width):
        return (fields[name] >> (width * lane)) & ((1 << width) - 1)
    return (take("lane_winding", 1), take("lane_x0", 18), take("lane_y0", 9), take("lane_x1", 18),
            take("lane_y1", 9), take("lane_slope", 17))


class Checks:
    def __init__(self, label):
        self.label = label
        self.passed = 0
        self.failed = 0
        self.errors = {}

    def note(self, name, ok, detail=""):
        if ok:
            return
        self.errors.setdefault(name, detail)

    def close(self, name):
        if name in self.errors:
            self.failed += 1
            print(f"  FAIL {self.label} {name}: {self.errors[name]}")
        else:
            self.passed += 1


def check(cycles, plan, trace, reference, label):
    checks = Checks(label)

    # Shadow gain as the chain leaves it in each cycle
    # The gain word is registered once in the step input before it reaches the shadow
    shadow = [255] * (len(cycles) + 1)
    write = None
    for index, cycle in enumerate(cycles):
        value = shadow[index]
        if not cycle["rst_n"]:
            value = 255
            write = None
        elif write is not None:
            value = write
        if cycle["rst_n"] and cycle["cfg_valid"] and cycle["cfg_hop"] in (0, 15):
            write = cycle["cfg_data"]
        else:
            write = None
        shadow[index + 1] = value

    # Check the passing bus, the chain, reset values and idle outputs cycle by cycle
    for index in range(1, len(cycles)):
        before, now, seen = cycles[index - 1], cycles[index], trace[index]
        checks.note("passing bus", seen["cmap_valid"] == before["cmap_valid"] and seen["cmap"] == before["cmap"],
                    f"cycle {index}")
        if before["rst_n"]:
            expected = int(before["cfg_valid"] and before["cfg_hop"] != 0)
            ok = seen["cfg_valid"] == expected
            if expected:
                hop = 15 if before["cfg_hop"] == 15 else before["cfg_hop"] - 1
                ok = ok and seen["cfg_hop"] == hop and seen["cfg_data"] == before["cfg_data"]
            checks.note("configuration chain", ok, f"cycle {index}")
        else:
            ok = not (seen["pix_valid"] or seen["lane_valid"] or seen["row_end"] or seen["row_apply"]
                      or seen["cfg_valid"])
            checks.note("reset state", ok, f"cycle {index}")
        checks.note("idle pixels zero", seen["pix_valid"] or seen["pix_data"] == 0, f"cycle {index}")
        checks.note("scan outputs", seen["scan"] == 0, f"cycle {index}")
        if now["rst_n"] and now["hold"] and index + 1 < len(cycles):
            after = trace[index + 1]
            held = [name for name in HELD_FIELDS if after[name] != seen[name]]
            checks.note("hold keeps state", not held, f"cycle {index}: {', '.join(held)}")
    for name in ("passing bus", "configuration chain", "reset state", "idle pixels zero", "scan outputs",
                 "hold keeps state"):
        checks.close(name)

    for number, segment in enumerate(plan):
        beat_cycles = segment["beat_cycles"]
        last_beat = len(beat_cycles) - 1

        # Check the lane feedthrough beat by beat
        for beat in range(len(beat_cycles)):
            seen = trace[beat_cycles[beat]]
            if beat == 0:
                checks.note("lane feedthrough", not (seen["lane_valid"] or seen["row_end"]), "beat 0")
                continue
            sent = cycles[beat_cycles[beat - 1]]
            ok = (seen["lane_valid"] == sent["lane_valid"] and seen["row_end"] == sent["row_end"]
                  and seen["row_apply"] == sent["row_apply"])
            for lane in range(2):
                if sent["lane_valid"] >> lane & 1:
                    winding, x0, y0, x1, y1, slope = lane_view(sent, lane)
                    expected = (winding, (x0 - STRIP_WIDTH) & 0x3FFFF, y0, (x1 - STRIP_WIDTH) & 0x3FFFF, y1, slope)
                    ok = ok and lane_view(seen, lane) == expected
            checks.note("lane feedthrough", ok, f"segment {number} beat {beat}")
        checks.close("lane feedthrough")

        # Expect each finished row at its beat
        gain = 255
        expected_valid = set()
        for row_number, row in enumerate(segment["rows"]):
            end = row["end"]
            if end + APPLY_STAGE > last_beat:
                break
            if row["apply"]:
                gain = shadow[beat_cycles[end + APPLY_STAGE]]
            doses, carry_out, _area, _cover = reference.finish_row(row["parts"], row["carry_in"], gain, 0)
            name = f"segment {number} row {row_number}"

            if end + CARRY_VISIBLE <= last_beat:
                next_end = segment["rows"][row_number + 1]["end"] if row_number + 1 < len(segment["rows"]) else None
                stop = min(last_beat, next_end + CARRY_SAMPLE) if next_end is not None else last_beat
                for beat in range(end + CARRY_VISIBLE, stop + 1):
                    seen = trace[beat_cycles[beat]]["carry"]
                    checks.note(name + " carry", seen == carry_out & 0xFFFF,
                                f"beat {beat}: {seen:04x}, expected {carry_out & 0xFFFF:04x}")
                checks.close(name + " carry")

            if end + PIXEL_VISIBLE <= last_beat:
                expected_valid.add(end + PIXEL_VISIBLE)
                seen = trace[beat_cycles[end + PIXEL_VISIBLE]]
                packed = sum(dose << (8 * pixel) for pixel, dose in enumerate(doses))
                ok = seen["pix_valid"] == 1 and seen["pix_data"] == packed
                detail = ""
                if not ok:
                    got = [(seen["pix_data"] >> (8 * pixel)) & 0xFF for pixel in range(COLUMNS)]
                    detail = f"valid {seen['pix_valid']}, got {got}, expected {doses}, gain {gain}"
                checks.note(name + " doses", ok, detail)
                checks.close(name + " doses")

        # Check that a row appears once, in its own beat
        for beat in range(len(beat_cycles)):
            seen = trace[beat_cycles[beat]]["pix_valid"]
            checks.note("row timing", seen == (beat in expected_valid), f"segment {number} beat {beat}")
        checks.close("row timing")
    return checks


def build(build_dir, jobs, columns):
    sources = [ROOT / "rtl" / "ras_clock_gate.sv", ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv"] + sorted((ROOT / "rtl").glob("ras_tile*.sv"))

    # Build a copy of the tile with another column count, as a sizing check
    if columns != 32:
        text = (ROOT / "rtl" / "ras_tile.sv").read_text()
        copy = build_dir / "ras_tile.sv"
        copy.write_text(text.replace("localparam int COLUMNS = 32;", f"localparam int COLUMNS = {columns};"))
        sources = [copy if source.name == "ras_tile.sv" else source for source in sources]
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "-Wall", "--top-module", "ras_tile",
               "--x-assign", "unique", "--x-initial", "unique", "-Mdir", str(build_dir / "obj"),
               "-o", "tile_sim", "-CFLAGS", "-O1", str(HERE / "tile_lint.vlt")]
    command += [str(source) for source in sources] + [str(HERE / "tile_harness.cpp")]
    print(f"build: verilating the tile with {columns} columns")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        sys.exit("build: failed")
    return build_dir / "obj" / "tile_sim"


def main():
    parser = argparse.ArgumentParser(description="Random rows through one tile against the reference")
    parser.add_argument("--seeds", default="1,2,3,4")
    parser.add_argument("--rows", type=int, default=300, help="rows for each seed")
    parser.add_argument("--segments", type=int, default=3, help="resets for each seed")
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "unit" / "tile"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--columns", type=int, default=32, choices=(24, 28, 32))
    arguments = parser.parse_args()

    set_columns(arguments.columns)
    build_dir = Path(arguments.build_dir)
    if arguments.columns != 32:
        build_dir = build_dir / f"columns_{arguments.columns}"
    build_dir.mkdir(parents=True, exist_ok=True)
    reference, source = load_reference(arguments.columns)
    print(f"reference: {source}")
    simulator = build(build_dir, arguments.jobs, arguments.columns)

    passed = failed = 0
    for seed in [int(text) for text in arguments.seeds.split(",")]:
        rng = random.Random(seed)
        cycles, plan = make_stimulus(rng, arguments.rows, arguments.segments)
        stimulus = build_dir / f"stimulus_{seed}.txt"
        trace_path = build_dir / f"trace_{seed}.txt"
        write_stimulus(stimulus, cycles)
        rows = sum(len(segment["rows"]) for segment in plan)
        print(f"seed {seed}: {len(cycles)} cycles, {rows} rows in {len(plan)} resets, "
              f"hold rates {[segment['hold_rate'] for segment in plan]}")
        subprocess.run([str(simulator), str(stimulus), str(trace_path), "+verilator+rand+reset+2",
                        f"+verilator+seed+{seed}"], check=True, stdout=subprocess.DEVNULL)
        checks = check(cycles, plan, read_trace(trace_path), reference, f"seed {seed}")
        print(f"seed {seed}: {checks.passed} passed, {checks.failed} failed")
        passed += checks.passed
        failed += checks.failed

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
