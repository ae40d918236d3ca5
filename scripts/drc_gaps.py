#!/usr/bin/env python3
# Metal gaps at short edges, on a whole die

import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

RULES = [f"M{layer}.S.{rule}" for layer in (1, 2, 3) for rule in (2, 3, 4, 5)]
EDGE_PAIR = re.compile(r"edge-pair: \(([-\d.e]+),([-\d.e]+);([-\d.e]+),([-\d.e]+)\)[/|]"
                       r"\(([-\d.e]+),([-\d.e]+);([-\d.e]+),([-\d.e]+)\)$")


def read_report(path):
    """Return the rule of each marker and its gap and place in um, or exit on anything unread."""
    root = ElementTree.parse(path).getroot()
    categories = {element.findtext("name") for element in root.find("categories").findall("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        sys.exit(f"gaps: the report has no category for {', '.join(missing)}")
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        values = [value.text for value in item.iter("value")]
        match = EDGE_PAIR.match(values[0]) if len(values) == 1 else None
        if rule not in RULES or match is None:
            sys.exit(f"gaps: unread marker {rule}: {values}")
        x1, y1, x2, y2, x3, y3, x4, y4 = map(float, match.groups())
        if x1 == x2:
            gap = abs(x1 - x3)
        else:
            gap = abs(y1 - y3)
        markers.append((rule, gap, (x1 + x2 + x3 + x4) / 4, (y1 + y2 + y3 + y4) / 4))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", default="rules/short_edge_gaps.drc")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    # Run the deck on the whole die
    # KLayout takes relative paths from the deck's folder, so every path is made absolute.
    for name in ("gds", "deck", "report", "log"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    print(f"gaps: {arguments.top} from {arguments.gds}, log in {arguments.log}", flush=True)
    start = time.time()
    command = ["klayout", "-b", "-r", arguments.deck, "-rd", f"input={arguments.gds}",
               "-rd", f"top_cell={arguments.top}", "-rd", f"report={arguments.report}",
               "-rd", f"threads={arguments.threads}"]
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"gaps: the deck stopped with exit code {result.returncode}")
    print(f"gaps: deck done in {time.time() - start:.0f} s", flush=True)

    # Count the markers of each rule
    if not os.path.exists(arguments.report):
        sys.exit(f"gaps: the deck wrote no report {arguments.report}")
    markers = read_report(arguments.report)
    by_rule = collections.defaultdict(list)
    for marker in markers:
        by_rule[marker[0]].append(marker)
    for rule in RULES:
        found = sorted(by_rule[rule], key=lambda marker: marker[1])
        line = f"  {rule:8} {len(found):6} markers"
        if found:
            rule_name, gap, x, y = found[0]
            line += f", smallest gap {gap * 1000:.1f} nm at ({x:.3f}, {y:.3f}) um"
        print(line)
    if markers:
        sys.exit(f"gaps: {arguments.top} has {len(markers)} gaps below the kit's rules")
    print(f"gaps: {arguments.top} passed, no gap below the kit's rules at short edges")


if __name__ == "__main__":
    main()
