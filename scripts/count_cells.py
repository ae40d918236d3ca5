#!/usr/bin/env python3
# Cells by unit
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*(?:#\s*\(.*\))?\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
MACROS = re.compile(r"^(fakeram|ras_tile$)")

KINDS = [
    ("registers", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("latches", re.compile(r"^(DLL|DHL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|INV|HB)")),
    ("slvt", re.compile(r"_SL$")),
]


def read_modules(paths):
    modules = {}
    order = []
    for path in paths:
        current = None
        for line in Path(path).read_text().splitlines():
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                modules[current] = []
                order.append(current)
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1), found.group(2).lstrip("\\")))
    return modules, order


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if cell and found and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if cell and pin and found and found.group(1) == "output":
                    outputs[cell].add(re.sub(r"\[.*", "", pin))
    return outputs


def read_connections(path):
    ports = {}
    instances = []
    text = Path(path).read_text()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = kind
    block = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for cell_type, name, body in block.findall(text):
        if cell_type in KEYWORDS or cell_type == "module":
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
        instances.append((cell_type, name.lstrip("\\"), [(pin, net.strip().lstrip("\\")) for pin, net in pins]))
    return ports, instances


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def register_base(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def buffer_roles(path, outputs, depth):
    ports, instances = read_connections(path)
    driver = {}
    loads = defaultdict(list)
    kind_of = {}
    for net, kind in ports.items():
        if kind == "input":
            driver[net] = ("port", net)
    for cell_type, name, pins in instances:
        kind_of[name] = cell_type
        for pin, net in pins:
            if pin in outputs.get(cell_type, ()) or (cell_type not in outputs and pin in ("Y", "QN", "Q", "GCLK")):
                driver[net] = (cell_type, name)
            else:
                loads[net].append((cell_type, name, pin))
    is_buffer = lambda cell: KINDS[3][1].search(cell) is not None
    is_register = lambda cell: KINDS[0][1].search(cell) is not None
    input_net = {}
    output_net = {}
    for cell_type, name, pins in instances:
        if is_buffer(cell_type):
            for pin, net in pins:
                if pin == "A":
                    input_net[name] = net
                elif pin == "Y":
                    output_net[name] = net

    # Follow each buffer and inverter up to the first other driver
    rows = []
    for name, net in input_net.items():
        cell_type = kind_of[name]
        hops = 0
        source = driver.get(net, ("none", net))
        while source[0] != "port" and is_buffer(source[0]) and hops < 64:
            hops += 1
            source = driver.get(input_net.get(source[1]), ("none", ""))
        first = driver.get(net, ("none", net))
        sinks = loads.get(output_net.get(name), [])
        if source[0] == "port":
            role, root = "port", port_base(source[1])
        elif is_register(source[0]) and first == source and cell_type.startswith("INV"):
            role, root = "register output polarity", register_base(source[1])
        elif is_register(source[0]):
            role, root = "register fanout", register_base(source[1])
        elif sinks and all(is_register(load[0]) and load[2] == "D" for load in sinks) and cell_type.startswith("INV"):
            role, root = "register input polarity", register_base(sinks[0][1])
        elif first == source and cell_type.startswith("INV"):
            role, root = "logic inversion", source[1]
        else:
            role, root = "logic fanout", source[1]
        kind = "BUF" if cell_type.startswith(("BUF", "HB")) else "INV"
        rows.append((unit_of(name, depth), role, root, kind, len(sinks), driver_group(role, root, name, depth)))
    return rows


def driver_group(role, root, name, depth):
    if re.search(r"rst", root):
        return "reset"
    if re.search(r"scan", root):
        return "scan"
    if role == "port":
        return "ports"
    what = "registers" if role.startswith("register") else "logic"
    return f"{what} of {unit_of(root, depth)}"


LAYOUT_KINDS = [
    ("fill and decap", lambda cell, name: cell.startswith(("FILLER", "DECAP"))),
    ("taps", lambda cell, name: cell.startswith("TAPCELL")),
    ("ties", lambda cell, name: cell.startswith("TIE")),
    ("macros", lambda cell, name: MACROS.match(cell) is not None),
    ("port buffers", lambda cell, name: re.match(r"^(input|output)\d+$|.*_port_buffer$|.*_fanout_buffer$", name)),
    ("clock tree", lambda cell, name: re.match(r"^(clkbuf_|clkload|trunk_|tree_delay|cts)|.*\.u_cell_copy\d+$|.*_clock_buffer$", name)),
    ("hold buffers", lambda cell, name: re.match(r"^hold\d+$", name)),
    ("design repair", lambda cell, name: re.match(r"^(load_slew|max_length|max_cap|fanout|wire|split)\d+$", name)),
    ("placer and timing repair", lambda cell, name: re.match(r"^(rebuffer|remap|clone|gate_clone|sizeup|split_load)\d+$", name)),
    ("synthesis logic", lambda cell, name: True),
]


def layout_rows(path):
    rows = []
    instances = read_connections(path)[1]
    origin = {}
    for cell_type, name, _ in instances:
        kind = next(label for label, test in LAYOUT_KINDS if test(cell_type, name))
        buffer = "BUF" if cell_type.startswith(("BUF", "HB")) else "INV" if cell_type.startswith("INV") else "other"
        rows.append((kind, buffer))
        origin[name] = kind

    # Find where each chain of hold buffers ends
    loads = defaultdict(list)
    for cell_type, name, pins in instances:
        for pin, net in pins:
            if pin != "Y":
                loads[net].append((cell_type, name, pin))
    ends = defaultdict(int)
    for cell_type, name, pins in instances:
        if origin[name] != "hold buffers":
            continue
        output = next((net for pin, net in pins if pin == "Y"), None)
        for load_type, load, pin in loads.get(output, []):
            if origin.get(load) == "hold buffers":
                continue
            if KINDS[0][1].search(load_type):
                ends["register scan input" if pin == "SI" else "register data input" if pin == "D" else "register other"] += 1
            else:
                ends["logic or buffer"] += 1
    return rows, ends


def print_counts(title, rows, key, columns):
    table = defaultdict(lambda: defaultdict(int))
    for row in rows:
        table[key(row)][columns(row)] += 1
    names = sorted({column for entry in table.values() for column in entry})
    width = max([len(title)] + [len(str(name)) for name in table]) + 2
    sizes = [max(8, len(name) + 2) for name in names]
    print(f"{title:<{width}}" + "".join(f"{name:>{size}}" for name, size in zip(names, sizes)) + f"{'total':>8}")
    for name in sorted(table, key=lambda name: -sum(table[name].values())):
        print(f"{name:<{width}}" + "".join(f"{table[name][column]:>{size}}" for column, size in zip(names, sizes))
              + f"{sum(table[name].values()):>8}")
    print(f"{'total':<{width}}" + "".join(f"{sum(entry[column] for entry in table.values()):>{size}}" for column, size in zip(names, sizes))
          + f"{sum(sum(entry.values()) for entry in table.values()):>8}")
    print()


def unit_of(path, depth):
    parts = path.split(".")
    found = 0
    end = 0
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            found += 1
            end = index + 1
            if found == depth:
                break
    return ".".join(parts[:end]) if end else "(top level)"


def flatten(modules, name, prefix, cells):
    for cell_type, instance in modules[name]:
        path = f"{prefix}{instance}"
        if cell_type in modules and not MACROS.match(cell_type):
            flatten(modules, cell_type, f"{path}.", cells)
        else:
            cells.append((cell_type, path))


def main():
    parser = argparse.ArgumentParser(description="count the cells of a netlist by unit")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", help="top module (default: the last one in the files)")
    parser.add_argument("--depth", type=int, default=1, help="levels of units to tell apart")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for cell areas")
    parser.add_argument("--buffers", action="store_true", help="tell what each buffer and inverter serves")
    parser.add_argument("--roots", type=int, default=25, help="drivers to list with --buffers")
    parser.add_argument("--layout", action="store_true", help="count a placed or routed netlist by the step that added each cell")
    args = parser.parse_args()

    # Count a layout netlist by origin
    if args.layout:
        rows, ends = layout_rows(args.netlist[0])
        print(f"count_cells: {len(rows)} instances in {args.netlist[0]}", file=sys.stderr)
        print_counts("origin", rows, lambda row: row[0], lambda row: row[1])
        placed = sum(1 for row in rows if row[0] not in ("fill and decap", "taps", "macros"))
        print(f"placed cells without fill, taps and macros: {placed}")
        if ends:
            print("hold buffer chains end at: " + ", ".join(f"{label} {count}" for label, count in sorted(ends.items(), key=lambda item: -item[1])))
        return 0

    # Tell buffers and inverters apart by what they serve
    if args.buffers:
        rows = buffer_roles(args.netlist[0], read_directions(args.liberty), args.depth)
        print(f"count_cells: {len(rows)} buffers and inverters in {args.netlist[0]}", file=sys.stderr)
        print_counts("role", rows, lambda row: row[1], lambda row: row[3])
        print_counts("unit", rows, lambda row: row[0], lambda row: row[1])
        print_counts("driver", rows, lambda row: row[5], lambda row: row[3])
        roots = defaultdict(lambda: [0, 0, 0, ""])
        for unit, role, root, kind, sinks, _ in rows:
            if role in ("register output polarity", "register input polarity", "logic inversion"):
                continue
            entry = roots[(role, root)]
            entry[0 if kind == "BUF" else 1] += 1
            entry[2] += sinks
            entry[3] = unit
        print(f"{'driver of a buffer tree':<60}{'role':>18}{'BUF':>6}{'INV':>6}{'cell loads':>11}")
        for (role, root), (bufs, invs, sinks, unit) in sorted(roots.items(), key=lambda item: -(item[1][0] + item[1][1]))[:args.roots]:
            print(f"{root[:59]:<60}{role:>18}{bufs:>6}{invs:>6}{sinks:>11}")
        return 0

    # Read the netlist and flatten it
    modules, order = read_modules(args.netlist)
    if not order:
        print("count_cells: no module found", file=sys.stderr)
        return 1
    top = args.top or order[-1]
    cells = []
    flatten(modules, top, "", cells)
    areas = read_areas(args.liberty) if args.liberty else {}
    print(f"count_cells: {len(cells)} instances in {top}", file=sys.stderr)

    # Count each unit
    counts = defaultdict(lambda: defaultdict(float))
    macros = defaultdict(int)
    missing = set()
    for cell_type, path in cells:
        if MACROS.match(cell_type):
            macros[cell_type] += 1
            continue
        unit = counts[unit_of(path, args.depth)]
        unit["cells"] += 1
        for kind, pattern in KINDS:
            if pattern.search(cell_type):
                unit[kind] += 1
        if areas:
            if cell_type in areas:
                unit["area"] += areas[cell_type]
            else:
                missing.add(cell_type)

    # Print the table
    columns = ["cells"] + [kind for kind, _ in KINDS] + (["area"] if areas else [])
    width = max([len("total")] + [len(name) for name in counts]) + 2
    print(f"{'unit':<{width}}" + "".join(f"{column:>12}" for column in columns))
    total = defaultdict(float)
    for name in sorted(counts):
        row = counts[name]
        cells_text = "".join(f"{row[c]:>12.1f}" if c == "area" else f"{int(row[c]):>12}" for c in columns)
        print(f"{name:<{width}}{cells_text}")
        for column in columns:
            total[column] += row[column]
    cells_text = "".join(f"{total[c]:>12.1f}" if c == "area" else f"{int(total[c]):>12}" for c in columns)
    print(f"{'total':<{width}}{cells_text}")
    if total["cells"]:
        print(f"slvt share {100 * total['slvt'] / total['cells']:.1f}% of cells")
    for name in sorted(macros):
        print(f"macro {name}: {macros[name]}")
    if missing:
        print(f"count_cells: no area for {', '.join(sorted(missing))}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
