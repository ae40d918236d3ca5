#!/usr/bin/env python3
# Short-edge gap deck test

import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import klayout.db as db  # noqa: E402

from drc_gaps import RULES, read_report  # noqa: E402

LAYERS = {"M1": 19, "M2": 20, "M3": 30}

# Pairs of facing edges for each rule: width of each wire's end in nm, whether the second
# shape shows a long side instead of an end, and the kit's least gap in nm
CASES = {"S.2": (18, True, 25), "S.3": (30, False, 27), "S.4": (18, False, 31),
         "S.5": ((30, 18), False, 31)}


def draw(path, shortfall):
    """Draw each rule's case with the gap short of the rule by the given nm, one case a row."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps")
    expected = {}
    row = 0
    for name, number in LAYERS.items():
        layer = layout.layer(number, 0)
        for rule, (widths, side, least) in CASES.items():
            first, second = widths if isinstance(widths, tuple) else (widths, widths)
            gap = least - shortfall
            y = row * 2000
            row += 1

            # Draw a wire ending at x = 1000 nm, and across the gap another end or a long side
            layer_shapes = top.shapes(layer)
            layer_shapes.insert(db.DBox(0.0, y / 1000, 1.0, (y + first) / 1000))
            if side:
                layer_shapes.insert(db.DBox((1000 + gap) / 1000, (y - 400) / 1000,
                                            (1000 + gap + 200) / 1000, (y + 400) / 1000))
            else:
                layer_shapes.insert(db.DBox((1000 + gap) / 1000, y / 1000,
                                            (2000 + gap) / 1000, (y + second) / 1000))
            expected[f"{name}.{rule}"] = (gap / 1000, y / 1000)
    layout.write(str(path))
    return expected


def run_deck(gds, report):
    """Run the deck and return its markers by rule."""
    command = ["klayout", "-b", "-r", str(ROOT / "rules/short_edge_gaps.drc"), "-rd", f"input={gds}",
               "-rd", "top_cell=gaps", "-rd", f"report={report}", "-rd", "threads=1"]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    found = {}
    for rule, gap, x, y in read_report(report):
        found.setdefault(rule, []).append((gap, y))
    return found


def main():
    work = ROOT / "build/unit/gaps"
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Expect one marker a rule where every gap is 1 nm short
    expected = draw(work / "short.gds", 1)
    found = run_deck(work / "short.gds", work / "short.lyrdb")
    for rule in RULES:
        gap, y = expected[rule]
        markers = found.get(rule, [])
        good = len(markers) == 1 and abs(markers[0][0] - gap) < 1e-6 and abs(markers[0][1] - y) < 1.0
        print(f"gaps test: {rule} at a gap of {gap * 1000:.0f} nm: {len(markers)} markers "
              f"{'as expected' if good else 'where one was expected'}")
        failures += not good
    for rule in sorted(set(found) - set(RULES)):
        print(f"gaps test: unexpected rule {rule}")
        failures += 1

    # Expect no marker where every gap is the rule's least
    draw(work / "least.gds", 0)
    found = run_deck(work / "least.gds", work / "least.lyrdb")
    count = sum(len(markers) for markers in found.values())
    print(f"gaps test: gaps at the rules' least values: {count} markers, none expected")
    failures += count != 0

    # Expect the whole-die runner to fail on the short gaps and pass the others
    for name, code in (("short", 1), ("least", 0)):
        result = subprocess.run([sys.executable, str(ROOT / "scripts/drc_gaps.py"), "--gds", str(work / f"{name}.gds"),
                                 "--top", "gaps", "--report", str(work / f"{name}_runner.lyrdb"),
                                 "--log", str(work / f"{name}_runner.log"), "--threads", "1"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, env=dict(os.environ))
        good = result.returncode == code
        print(f"gaps test: runner on the {name} gaps exits {result.returncode}, {code} expected")
        failures += not good

    if failures:
        sys.exit(f"gaps test: {failures} failures")
    print("gaps test passed")


if __name__ == "__main__":
    main()
