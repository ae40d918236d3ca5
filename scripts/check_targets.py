#!/usr/bin/env python3
# Specification targets outside sign-off

import argparse
import glob
import json
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHANNEL_LIMIT_UM = 10.0
PIN_LIMIT_TRACKS = 1.0
TILE_ASPECT = (1.4, 0.05)
TILE_UTILIZATION = (56.0, 2.0)
SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 8.0
SKEW_LIMIT_PS = 100.0
LATENCY_LIMIT_CYCLES = 11
TILE_COUNT = 8

TILE_MASTER = "ras_tile"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
TILE_CLOCK_PIN = re.compile(r"^u_tile(\d+)/clk$")
TILE_FLOP_PIN = re.compile(r"^u_tile(\d+)/")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Unmeasurable(Exception):
    pass


def need(path):
    """Return a path that exists, or stop the target as not measurable."""
    if path is None or not Path(path).is_file():
        raise Unmeasurable(f"{path} is missing")
    return Path(path)


def first_present(*paths):
    for path in paths:
        if Path(path).is_file():
            return Path(path)
    return Path(paths[-1])


def read_lef(paths):
    """Size, class and pin rectangles of every macro, and the height of every site."""
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "SITE":
                site = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif words[0] == "SIZE" and site and macro is None:
                sites[site] = float(words[3])
            elif words[0] == "SIZE" and macro:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and pin is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                layer = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                box = tuple(float(word) for word in words[1:5])
                macros[macro]["pins"].setdefault(pin, []).append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return macros, sites


def kit_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    paths = sorted(glob.glob(str(platform / "asap7_tech_*.lef"))) + sorted(glob.glob(str(platform / "asap7sc7p5t_28_*.lef")))
    if not paths:
        raise Unmeasurable(f"no kit LEF under {platform}")
    return paths


def def_statements(path, section):
    inside = False
    statement = []
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[:2] == ["END", section]:
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    """Units, die, rows, tracks and components of a DEF."""
    design = {"units": 1000.0, "die": None, "rows": [], "tracks": {}, "components": []}
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] == ["ROW"]:
            design["rows"].append({"site": words[2], "x": float(words[3]), "y": float(words[4]),
                                   "count": int(words[7]) * int(words[9]), "step": float(words[11])})
        elif words[:1] == ["TRACKS"]:
            layer = words[words.index("LAYER") + 1]
            design["tracks"].setdefault((words[1], layer), []).append((float(words[2]), float(words[6])))
        elif words[:1] == ["COMPONENTS"]:
            break
    unit = design["units"]
    if design["die"]:
        design["die"] = tuple(value / unit for value in design["die"])
    for words in def_statements(path, "COMPONENTS"):
        component = {"name": words[1], "master": words[2], "origin": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["origin"] = (float(words[index + 2]) / unit, float(words[index + 3]) / unit)
                component["orient"] = words[index + 5]
        design["components"].append(component)
    return design


def read_instances(path):
    """(instance, master) of every kit cell in a DEF or a structural netlist."""
    if str(path).endswith(".def"):
        return [(component["name"], component["master"]) for component in read_def(path)["components"]]
    found = []
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(")
    for line in open(path, errors="replace"):
        match = pattern.match(line)
        if match:
            found.append((match.group(2).lstrip("\\"), match.group(1)))
    return found


def physical(master):
    return master.startswith(PHYSICAL)


def tile_boxes(top, tile):
    width, height = tile["size"]
    boxes = []
    for component in top["components"]:
        if component["master"] != TILE_MASTER:
            continue
        if component["origin"] is None:
            raise Unmeasurable(f"{component['name']} is not placed")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            raise Unmeasurable(f"{component['name']} is turned {component['orient']}")
        x, y = component["origin"]
        boxes.append((component["name"], component["orient"], (x, y, x + width, y + height)))
    if len(boxes) != TILE_COUNT:
        raise Unmeasurable(f"{len(boxes)} tiles placed, {TILE_COUNT} expected")
    return sorted(boxes, key=lambda entry: entry[2][0])


def pin_centre(tile, orient, box, rect):
    width, height = tile["size"]
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return (box[0] + x, box[1] + y)


def track_pitch(top, layer):
    """Pitch of the tracks that run across the layer's edge pins, in microns."""
    entries = top["tracks"].get(("Y", layer))
    if not entries:
        raise Unmeasurable(f"the top DEF has no Y tracks on {layer}")
    step = min(entry[1] for entry in entries)
    starts = sorted({entry[0] % step for entry in entries})
    gaps = [later - earlier for earlier, later in zip(starts, starts[1:])] + [step - starts[-1] + starts[0]]
    return min(gaps) / top["units"]


# Targets

def check_channels(results, paths):
    tile = read_lef([need(paths.tile_lef)])[0].get(TILE_MASTER)
    if tile is None:
        raise Unmeasurable(f"{paths.tile_lef} has no macro {TILE_MASTER}")
    top_def = need(paths.top_def)
    boxes = tile_boxes(read_def(top_def), tile)
    channels = [later[2][0] - earlier[2][2] for earlier, later in zip(boxes, boxes[1:])]
    rows = {round(box[2][1], 3) for box in boxes}
    widest = max(channels)
    ok = widest <= CHANNEL_LIMIT_UM and min(channels) >= 0 and len(rows) == 1
    results.report("channels", ok, f"widest {widest:.3f} um, narrowest {min(channels):.3f} um between "
                   f"{len(boxes)} tiles in {len(rows)} row(s), limit {CHANNEL_LIMIT_UM} um ({top_def})")


def check_pins(results, paths):
    tile = read_lef([need(paths.tile_lef)])[0].get(TILE_MASTER)
    if tile is None:
        raise Unmeasurable(f"{paths.tile_lef} has no macro {TILE_MASTER}")
    top_def = need(paths.top_def)
    top = read_def(top_def)
    boxes = tile_boxes(top, tile)
    west = {name[len("west_"):]: shapes[0] for name, shapes in tile["pins"].items() if name.startswith("west_")}
    east = {name[len("east_"):]: shapes[0] for name, shapes in tile["pins"].items() if name.startswith("east_")}
    if not west:
        raise Unmeasurable(f"{paths.tile_lef} has no west pins")
    pitches = {}
    worst = (0.0, None)
    misses = []
    for (_, west_orient, west_box), (_, east_orient, east_box), index in zip(boxes[1:], boxes, range(1, TILE_COUNT)):
        for name, (layer, rect) in west.items():
            if name not in east:
                misses.append(f"east_{name} missing")
                continue
            east_layer, east_rect = east[name]
            if layer != east_layer:
                misses.append(f"{name} on {layer} and {east_layer}")
                continue
            if layer not in pitches:
                pitches[layer] = track_pitch(top, layer)
            offset = abs(pin_centre(tile, west_orient, west_box, rect)[1]
                         - pin_centre(tile, east_orient, east_box, east_rect)[1]) / pitches[layer]
            if offset > worst[0]:
                worst = (offset, f"west_{name} of tile {index}")
            if offset > PIN_LIMIT_TRACKS:
                misses.append(f"west_{name} of tile {index} {offset:.2f} tracks off")
    pitch_text = ", ".join(f"{layer} {pitch:.3f} um" for layer, pitch in sorted(pitches.items()))
    detail = (f"{len(west)} west pins at {TILE_COUNT - 1} boundaries, worst {worst[0]:.2f} tracks"
              + (f" ({worst[1]})" if worst[1] else "") + f", limit {PIN_LIMIT_TRACKS:.0f}, pitches {pitch_text}")
    if misses:
        detail += f"; {len(misses)} misses, first {misses[:3]}"
    results.report("edge pins", not misses, detail)


def check_shape(results, paths):
    floorplan_def = need(paths.tile_floorplan)
    floorplan = read_def(floorplan_def)
    die = floorplan["die"]
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    target, margin = TILE_ASPECT
    results.report("tile shape", abs(aspect - target) <= margin,
                   f"height over width {aspect:.3f} ({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um), "
                   f"target {target} +- {margin}")

    macros, sites = read_lef(kit_lefs())
    unit = floorplan["units"]
    core = sum(row["count"] * row["step"] / unit * sites[row["site"]] for row in floorplan["rows"])
    unknown = {component["master"] for component in floorplan["components"] if component["master"] not in macros}
    if unknown or core == 0:
        raise Unmeasurable(f"no size for {sorted(unknown)[:3]}" if unknown else "the floorplan has no rows")
    area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
               for component in floorplan["components"]
               if macros[component["master"]]["class"] != "BLOCK" and not physical(component["master"]))
    utilization = 100.0 * area / core
    target, margin = TILE_UTILIZATION
    results.report("starting utilization", abs(utilization - target) <= margin,
                   f"{utilization:.1f}% ({area:.0f} of {core:.0f} um2), target {target:.0f} +- {margin:.0f} "
                   f"({floorplan_def})")


def check_slvt(results, paths):
    for level, path in (("tile", paths.tile_netlist), ("top", paths.top_netlist)):
        try:
            cells = [master for _, master in read_instances(need(path))
                     if KIT_CELL.search(master) and not physical(master)]
            if not cells:
                raise Unmeasurable(f"no kit cells in {path}")
        except Unmeasurable as reason:
            results.report(f"SLVT share, {level}", False, f"not measurable: {reason}")
            continue
        share = 100.0 * sum(master.endswith(SLVT_SUFFIX) for master in cells) / len(cells)
        results.report(f"SLVT share, {level}", share <= SLVT_LIMIT_PCT,
                       f"{share:.1f}% of {len(cells)} cells, limit {SLVT_LIMIT_PCT:.0f}% ({path})")


def check_hold(results, paths):
    routed = need(paths.tile_routed)
    macros, _ = read_lef(kit_lefs())
    instances = [(name, master) for name, master in read_instances(routed) if not physical(master)]
    unknown = {master for _, master in instances if master not in macros}
    if unknown:
        raise Unmeasurable(f"no size for {sorted(unknown)[:3]}")

    def area(master):
        return macros[master]["size"][0] * macros[master]["size"][1]

    total = sum(area(master) for _, master in instances)
    hold = [(name, master) for name, master in instances if HOLD_NAME.search(name)]
    hold_area = sum(area(master) for _, master in hold)
    share = 100.0 * hold_area / total
    results.report("hold buffers, tile", share < HOLD_LIMIT_PCT,
                   f"{share:.2f}% of cell area ({len(hold)} cells, {hold_area:.1f} of {total:.1f} um2), "
                   f"limit under {HOLD_LIMIT_PCT:.0f}% ({routed})")


def read_arrivals(path):
    arrivals = {}
    for line in open(need(path), errors="replace"):
        words = line.split()
        if len(words) >= 2 and not words[0].startswith("#"):
            arrivals[words[0]] = float(words[1])
    if not arrivals:
        raise Unmeasurable(f"{path} lists no arrivals")
    return arrivals


def check_flat_skew(results, path):
    arrivals = read_arrivals(path)
    tiles = {match.group(1) for pin in arrivals if (match := TILE_FLOP_PIN.match(pin))}
    if len(tiles) != TILE_COUNT:
        raise Unmeasurable(f"{path} gives the flops of {len(tiles)} tiles, {TILE_COUNT} expected")
    late = max(arrivals, key=arrivals.get)
    early = min(arrivals, key=arrivals.get)
    skew = arrivals[late] - arrivals[early]
    header = [line for line in open(path, errors="replace") if line.startswith("#")]
    estimate = " (estimate)" if any("estimate" in line for line in header) else ""
    results.report("clock skew, tile flops", skew <= SKEW_LIMIT_PS,
                   f"{skew:.1f} ps over {len(arrivals)} flops of {len(tiles)} tiles, latest {late} "
                   f"{arrivals[late]:.1f} ps, earliest {early} {arrivals[early]:.1f} ps, limit {SKEW_LIMIT_PS:.0f} ps, "
                   f"flat timing{estimate} ({path})")


def check_skew(results, paths):
    # Prefer the arrivals that flat timing measured at every tile flop
    if Path(paths.flat_arrivals).is_file():
        check_flat_skew(results, paths.flat_arrivals)
        return

    tile = read_arrivals(paths.tile_arrivals)
    top = {int(match.group(1)): value for pin, value in read_arrivals(paths.top_arrivals).items()
           if (match := TILE_CLOCK_PIN.match(pin))}
    if len(top) != TILE_COUNT:
        raise Unmeasurable(f"{paths.top_arrivals} gives the clock pins of {len(top)} tiles, {TILE_COUNT} expected")

    # Every tile uses one layout, so the extremes add: the latest pin of the latest tile
    # against the earliest pin of the earliest tile.
    late = max(top.values()) + max(tile.values())
    early = min(top.values()) + min(tile.values())
    skew = late - early
    results.report("clock skew, tile flops", skew <= SKEW_LIMIT_PS,
                   f"{skew:.1f} ps over {TILE_COUNT} x {len(tile)} flops (top spread "
                   f"{max(top.values()) - min(top.values()):.1f} ps, tile spread "
                   f"{max(tile.values()) - min(tile.values()):.1f} ps), limit {SKEW_LIMIT_PS:.0f} ps")


def check_latency(results, paths):
    log = need(paths.passing_log)
    text = log.read_text(errors="replace")
    figures = re.findall(r"^FIGURE cmap_latency_cycles (\d+)", text, re.M)
    if not figures:
        raise Unmeasurable(f"{log} has no cmap_latency_cycles figure")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise Unmeasurable(f"the testbench run in {log} did not pass")
    latency = int(figures[-1])
    results.report("passing-bus latency", latency <= LATENCY_LIMIT_CYCLES,
                   f"{latency} cycles, limit {LATENCY_LIMIT_CYCLES} ({log})")


def find_figure(report, name):
    if name in report.get("figures", {}):
        return report["figures"][name]
    for check in report.get("checks", {}).values():
        if isinstance(check, dict) and name in check.get("figures", {}):
            return check["figures"][name]
    return None


def check_ir(results, paths):
    for level, report_path in (("tile", paths.tile_signoff), ("top", paths.top_signoff)):
        try:
            limits = tomllib.loads(need(ROOT / "signoff" / f"{level}.limits.toml").read_text())
            limit = limits["limits"]["ir_drop_pct"]
            report = json.loads(need(report_path).read_text())
            drop = find_figure(report, "ir_drop_pct")
            if drop is None:
                raise Unmeasurable(f"{report_path} has no ir_drop_pct figure")
        except (Unmeasurable, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as reason:
            results.report(f"IR drop, {level}", False, f"not measurable: {reason}")
            continue
        results.report(f"IR drop, {level}", float(drop) <= limit,
                       f"{float(drop):.3f}%, limit {limit}% ({report_path})")


TARGETS = {
    "channels": check_channels,
    "pins": check_pins,
    "shape": check_shape,
    "slvt": check_slvt,
    "hold": check_hold,
    "skew": check_skew,
    "latency": check_latency,
    "ir": check_ir,
}


def main():
    parser = argparse.ArgumentParser(description="Measure the specification's targets that sign-off leaves out")
    parser.add_argument("targets", nargs="*", metavar="TARGET", help=f"any of {', '.join(TARGETS)} (default all)")
    build = Path("build")
    parser.add_argument("--top-def", default=first_present(build / "top/final.def", build / "top/7_detail_place.def"))
    parser.add_argument("--tile-lef", default=first_present(build / "tile/views_routed/ras_tile.lef",
                                                            build / "tile/views/ras_tile.lef"))
    parser.add_argument("--tile-floorplan", default=build / "tile/1_floorplan.def")
    parser.add_argument("--tile-netlist", default=first_present(build / "tile/final.v", build / "tile/7_detail_place.v"))
    parser.add_argument("--top-netlist", default=first_present(build / "top/final.v", build / "top/7_detail_place.v",
                                                               build / "top/7_detail_place.def"))
    parser.add_argument("--tile-routed", default=build / "tile/final.def")
    parser.add_argument("--tile-arrivals", default=build / "tile/reports/clock_arrival.txt")
    parser.add_argument("--top-arrivals", default=build / "top/reports/clock_arrival.txt")
    parser.add_argument("--flat-arrivals", default=build / "checks/flat/clock_arrival_all.txt")
    parser.add_argument("--passing-log", default=build / "bench/logs/frame.log")
    parser.add_argument("--tile-signoff", default=build / "signoff/tile/report.json")
    parser.add_argument("--top-signoff", default=build / "signoff/top/report.json")
    paths = parser.parse_args()
    unknown = [name for name in paths.targets if name not in TARGETS and name != "all"]
    if unknown:
        parser.error(f"unknown target {unknown[0]}")
    chosen = list(TARGETS) if not paths.targets or "all" in paths.targets else paths.targets

    results = Results()
    for name in chosen:
        print(f"targets: {name}", flush=True)
        try:
            TARGETS[name](results, paths)
        except Unmeasurable as reason:
            results.report(name, False, f"not measurable: {reason}")
        except (OSError, ValueError, IndexError, KeyError) as error:
            results.report(name, False, f"could not read the inputs: {error!r}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
