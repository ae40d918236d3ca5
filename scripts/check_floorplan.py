#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import glob
import os
import re
import sys

TILE_UTILIZATION = (56.0, 2.0)
TILE_ASPECT = (1.4, 0.05)
TOP_LAYER = {"tile": "M6", "top": "M7"}
RAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32")
UPRIGHT = {"N": False, "FN": True}

TILE_SOUTH = ("clk", "rst_n", "scan_en", "hold", "pix_valid", "pix_data")
TOP_SIDES = {
    "west": ("ctr_valid", "ctr_ready", "ctr_type", "ctr_data", "rst_n", "cmap_in_valid", "cmap_in_data"),
    "east": ("cmap_out_valid", "cmap_out_data"),
    "south": ("pix_valid", "pix_ready", "pix_data", "clk", "scan_en", "scan_in", "scan_out", "stat_"),
}
RESET_BESIDE_READY_UM = 2.0


class Results:
    """Print each check as it runs and count the outcome."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lef_macros(paths):
    """Read size, class and signal pin boxes of every LEF macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = "SIGNAL"
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1].rstrip(";")
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                macros[name]["pins"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_statements(path, section):
    """Yield the statements of one DEF section as word lists."""
    inside = False
    statement = []
    for line in open(path, encoding="utf-8"):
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
    """Read die, rows, components, pins and nets of a DEF."""
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[:1] == ["ROW"]:
            design["rows"].append((words[2], float(words[3]), float(words[4]), words[5],
                                   int(words[7]), float(words[11])))
        elif words[:1] == ["COMPONENTS"]:
            break
    unit = design["units"]
    design["die"] = tuple(value / unit for value in design["die"])

    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        component = {"master": master, "status": None, "origin": None, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["origin"] = (float(words[index + 2]) / unit, float(words[index + 3]) / unit)
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(float(value) / unit for value in words[index + 1:index + 5])
        design["components"][name] = component

    for words in def_statements(path, "PINS"):
        pin = {"layer": None, "box": None}
        rect = origin = None
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                rect = [float(words[index + 3]), float(words[index + 4]), float(words[index + 7]), float(words[index + 8])]
            elif word in ("PLACED", "FIXED"):
                origin = (float(words[index + 2]), float(words[index + 3]))
        if rect and origin:
            pin["box"] = tuple(value / unit for value in (origin[0] + rect[0], origin[1] + rect[1],
                                                          origin[0] + rect[2], origin[1] + rect[3]))
        design["pins"][words[1]] = pin

    for words in def_statements(path, "NETS"):
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = members
    return design


def cell_area(design, macros):
    total = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or master["class"] == "BLOCK":
            continue
        total += master["size"][0] * master["size"][1]
    return total


def core_box(design):
    """Bounding box of the placement rows."""
    unit = design["units"]
    boxes = []
    for _, x, y, _, count, step in design["rows"]:
        boxes.append((x / unit, y / unit, (x + count * step) / unit, y / unit))
    row_height = 0.270
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes) + row_height)


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["origin"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(box, die, tolerance=1e-3):
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    return "inside"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_settings(path):
    settings = {}
    for line in open(path, encoding="utf-8"):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def check_utilization(results, floorplan, macros):
    core = core_box(floorplan)
    area = cell_area(floorplan, macros)
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    target, margin = TILE_UTILIZATION
    results.report("utilization", abs(utilization - target) <= margin,
                   f"{utilization:.1f}% of the core at the floorplan, target {target:.0f} +- {margin:.0f}")


def check_aspect(results, design):
    die = design["die"]
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    target, margin = TILE_ASPECT
    results.report("aspect", abs(aspect - target) <= margin,
                   f"height over width {aspect:.3f} ({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um), "
                   f"target {target} +- {margin}")


def check_keepouts(results, design, macros, default_halo):
    blocks = [(name, component) for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class") == "BLOCK"]
    intruders = []
    for name, block in blocks:
        box = component_box(block, macros)
        halo = block["halo"] or (default_halo,) * 4
        keepout = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for other_name, other in design["components"].items():
            if other is block or other["origin"] is None or other["master"] not in macros:
                continue
            if macros[other["master"]]["class"] == "BLOCK":
                if overlaps(box, component_box(other, macros)):
                    intruders.append(f"{other_name} overlaps {name}")
                continue
            if overlaps(keepout, component_box(other, macros)):
                intruders.append(f"{other_name} in the keep-out of {name}")
    detail = f"{len(blocks)} macros" if not intruders else f"{len(intruders)} intrusions, first {intruders[:3]}"
    results.report("keep-outs", not intruders, detail)


def check_tile_pins(results, design):
    die = design["die"]
    pins = design["pins"]
    west = {name[5:]: pin for name, pin in pins.items() if name.startswith("west_")}
    east = {name[5:]: pin for name, pin in pins.items() if name.startswith("east_")}
    problems = []
    for name, pin in west.items():
        partner = east.get(name)
        if pin["box"] is None or pin_side(pin["box"], die) != "west":
            problems.append(f"west_{name} not on the west edge")
        elif partner is None or partner["box"] is None or pin_side(partner["box"], die) != "east":
            problems.append(f"east_{name} missing or not on the east edge")
        elif abs(centre(pin["box"])[1] - centre(partner["box"])[1]) > 1e-3 or pin["layer"] != partner["layer"]:
            problems.append(f"west_{name} and east_{name} differ in height or layer")
    problems += [f"east_{name} has no west partner" for name in east if name not in west]
    results.report("edge pins", not problems and bool(west),
                   f"{len(west)} west and {len(east)} east pins matched" if not problems
                   else f"{len(problems)} faults, first {problems[:3]}")

    order_west = [name for name, _ in sorted(west.items(), key=lambda item: centre(item[1]["box"] or (0, 0, 0, 0))[1])]
    order_east = [name for name, _ in sorted(east.items(), key=lambda item: centre(item[1]["box"] or (0, 0, 0, 0))[1])]
    results.report("edge order", order_west == order_east, "west and east pins in the same order"
                   if order_west == order_east else "west and east orders differ")

    south = [name for name in pins if name.split("[")[0] in TILE_SOUTH]
    wrong = [name for name in south if pins[name]["box"] is None or pin_side(pins[name]["box"], die) != "south"]
    other = [name for name in pins if name not in south and not name.startswith(("west_", "east_", "VDD", "VSS"))]
    results.report("south pins", not wrong and not other and len(south) > 0,
                   f"{len(south)} pins on the south edge" if not wrong and not other
                   else f"off the south edge {wrong[:3]}, unassigned {other[:3]}")


def check_top_pins(results, design):
    die = design["die"]
    pins = design["pins"]
    problems = []
    for name, pin in pins.items():
        if name.startswith(("VDD", "VSS")):
            continue
        wanted = [side for side, prefixes in TOP_SIDES.items() if name.split("[")[0].startswith(prefixes)
                  and (name.split("[")[0] in prefixes or name.startswith("stat_"))]
        side = pin_side(pin["box"], die) if pin["box"] else "unplaced"
        if not wanted:
            problems.append(f"{name} has no assigned side")
        elif side != wanted[0]:
            problems.append(f"{name} on {side}, wants {wanted[0]}")
    results.report("block pins", not problems, f"{len(pins)} pins on their sides" if not problems
                   else f"{len(problems)} faults, first {problems[:3]}")
    if "rst_n" in pins and "ctr_ready" in pins and pins["rst_n"]["box"] and pins["ctr_ready"]["box"]:
        distance = abs(centre(pins["rst_n"]["box"])[1] - centre(pins["ctr_ready"]["box"])[1])
        results.report("reset beside ready", distance <= RESET_BESIDE_READY_UM,
                       f"rst_n {distance:.2f} um from ctr_ready, limit {RESET_BESIDE_READY_UM}")
    else:
        results.report("reset beside ready", False, "rst_n or ctr_ready missing")


def pin_edge(master):
    """Side of a macro, unturned, on which most of its signal pins lie."""
    width, height = master["size"]
    counts = {}
    for box in master["pins"]:
        side = pin_side(box, (0.0, 0.0, width, height))
        counts[side] = counts.get(side, 0) + 1
    return max(counts, key=counts.get)


def check_rams(results, design, macros, channel):
    rams = [(name, component) for name, component in design["components"].items()
            if component["master"] in RAM_MASTERS]
    if not rams:
        results.report("memories", False, "no SRAM found")
        return
    problems = []
    boxes = {name: component_box(component, macros) for name, component in rams}
    blocks = [component_box(component, macros) for component in design["components"].values()
              if macros.get(component["master"], {}).get("class") == "BLOCK"]
    for name, component in rams:
        if component["orient"] not in UPRIGHT:
            problems.append(f"{name} turned {component['orient']}")
            continue
        edge = pin_edge(macros[component["master"]])
        if UPRIGHT[component["orient"]]:
            edge = {"west": "east", "east": "west"}.get(edge, edge)
        box = boxes[name]
        strip = (box[0] - channel, box[1], box[0], box[3]) if edge == "west" else (box[2], box[1], box[2] + channel, box[3])
        if any(overlaps(strip, other) for other in blocks):
            problems.append(f"{name} pin edge ({edge}) faces a macro within {channel} um")
    results.report("memory orientation", not problems,
                   f"{len(rams)} SRAMs upright, pin edges on open channels" if not problems
                   else f"{len(problems)} faults, first {problems[:3]}")


def check_layers(results, level, design, settings):
    layers = settings.get(f"{level}_layers", [])
    wanted = TOP_LAYER[level]
    top = layers[-1] if layers else None
    results.report("routing layers", top == wanted, f"flow settings route {level} signals up to {top}, wants {wanted}")
    limit = int(wanted[1:])
    high = [name for name, pin in design["pins"].items()
            if pin["layer"] and not name.startswith(("VDD", "VSS")) and int(pin["layer"][1:]) > limit]
    results.report("pin layers", not high, f"every signal pin at or below {wanted}" if not high
                   else f"{len(high)} pins above {wanted}, first {high[:3]}")


def check_scan(results, level, design, tile_pairs):
    components = design["components"]
    plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
    scan = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    if not scan:
        print(f"SKIP scan: no scan flops yet, {len(plain)} plain flops before the swap")
        return
    results.report("scan flops", not plain, f"{len(scan)} scan flops, no plain flops" if not plain
                   else f"{len(plain)} plain flops, first {plain[:3]}")

    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    scan_inputs = [name for name in design["pins"] if name.startswith(("west_scan", "scan_in"))]
    if not any(len(design["nets"].get(net_of.get(("PIN", name)), [])) > 1 for name in scan_inputs):
        print("SKIP scan chains: no scan input drives anything, chains not stitched yet")
        return

    if level == "tile":
        inputs = sorted((name for name in design["pins"] if name.startswith("west_scan")), key=natural)
        outputs = {name: name.replace("west_", "east_") for name in inputs}
    else:
        inputs = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=natural)
        outputs = {name: name.replace("scan_in", "scan_out") for name in inputs}
    visited = set()
    problems = []
    lengths = []
    for start in inputs:
        net = net_of.get(("PIN", start))
        length = 0
        while True:
            # Gather the net and every net that buffers or inverters repeat it on, since repair may
            # split a chain net into an inverter pair
            nets = [net]
            for current in nets:
                for instance, pin in design["nets"].get(current, []):
                    master = components.get(instance, {}).get("master", "")
                    repeated = net_of.get((instance, "Y"))
                    if pin == "A" and master.startswith(("BUF", "INV", "HB")) and repeated not in nets:
                        nets.append(repeated)
            members = [member for current in nets for member in design["nets"].get(current, [])]
            if ("PIN", outputs[start]) in members:
                break
            step = None
            for instance, pin in members:
                master = components.get(instance, {}).get("master", "")
                if pin == "SI" and instance in scan and instance not in visited:
                    step = (instance, "QN")
                    visited.add(instance)
                    length += 1
                    break
                if pin == "D" and master.startswith("DLL"):
                    step = (instance, "Q")
                elif (instance, pin) in tile_pairs:
                    step = (instance, tile_pairs[(instance, pin)])
            if step is None:
                problems.append(f"{start} stops at net {net} after {length} flops")
                break
            net = net_of.get(step)
        lengths.append(length)
    missed = len(scan) - len(visited)
    if missed:
        problems.append(f"{missed} scan flops on no chain")
    results.report("scan chains", not problems and bool(inputs),
                   f"{len(inputs)} chains from input to output pin, {min(lengths)} to {max(lengths)} flops"
                   if not problems and inputs else f"{problems[:3]}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF of the same run (default: 1_floorplan.def beside it)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the tile's abstract")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in RAM_MASTERS] + args.lef
    macros = read_lef_macros(lefs)
    settings = read_settings(args.settings)
    results = Results()

    print(f"reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    missing = sorted({component["master"] for component in design["components"].values()} - set(macros))
    if missing:
        sys.exit(f"no LEF for {missing[:5]}")

    if args.level == "tile":
        floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.def_file), "1_floorplan.def")
        print(f"reading {floorplan_path}", flush=True)
        check_utilization(results, read_def(floorplan_path), macros)
        check_aspect(results, design)
        check_tile_pins(results, design)
    else:
        check_top_pins(results, design)
        check_rams(results, design, macros, float(settings.get("ram_channel", ["4.0"])[0]))
    check_keepouts(results, design, macros, float(settings.get("macro_halo", ["2.0"])[0]))
    check_layers(results, args.level, design, settings)

    tile_pairs = {}
    for name, component in design["components"].items():
        if component["master"] == "ras_tile":
            for chain in range(int(settings.get("scan_chains_tile", ["4"])[0])):
                tile_pairs[(name, f"west_scan[{chain}]")] = f"east_scan[{chain}]"
    check_scan(results, args.level, design, tile_pairs)

    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
