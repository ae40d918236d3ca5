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
    args = parser.parse_args()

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
