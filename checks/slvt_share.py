#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: SLVT share of cells per level and engine
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def fail(message):
    print(f"slvt-share: {message}", file=sys.stderr)
    sys.exit(1)


def masters(path):
    """Master of every instance in a netlist or a DEF."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    text = path.read_text()
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        found = [master for _, master in DEF_COMPONENT.findall(section.group(2))]
        if len(found) != int(section.group(1)):
            fail(f"{path}: {len(found)} components read, the section declares {section.group(1)}")
        return Counter(found)
    if path.suffix == ".v":
        keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
        found = [master for master, _ in VERILOG_INSTANCE.findall(text) if master not in keywords]
        if not found:
            fail(f"{path}: no instances")
        return Counter(found)
    fail(f"{path}: neither a netlist (.v) nor a DEF")


def share(counts, physical):
    """Standard cells without physical-only ones, and the SLVT among them."""
    cells = 0
    slvt = 0
    for master, number in counts.items():
        flavour = STANDARD_CELL.search(master)
        if not flavour or any(re.fullmatch(pattern, master) for pattern in physical):
            continue
        cells += number
        if flavour.group(1) == "SL":
            slvt += number
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", required=True, metavar="NAME=FILE")
    parser.add_argument("--top", help="level whose instances of the other levels give their copies")
    parser.add_argument("--physical", nargs="*", default=[], help="masters left out, as regular expressions")
    parser.add_argument("--limit", type=float, required=True, help="most SLVT cells, percent")
    arguments = parser.parse_args()

    levels = {}
    for item in arguments.level:
        name, _, path = item.partition("=")
        if not path:
            fail(f"expected NAME=FILE, got {item}")
        levels[name] = (path, masters(path))

    # Copies of each partition, by query of the top's instances
    copies = {name: 1 for name in levels}
    if arguments.top:
        if arguments.top not in levels:
            fail(f"top {arguments.top} is not among the levels")
        top_masters = levels[arguments.top][1]
        for name in levels:
            if name != arguments.top:
                copies[name] = top_masters.get(name, 0)
                if copies[name] == 0:
                    fail(f"the top {arguments.top} has no instance of {name}")

    rows = []
    for name, (path, counts) in levels.items():
        cells, slvt = share(counts, arguments.physical)
        if cells == 0:
            fail(f"{path}: no standard cells")
        rows.append((name, path, copies[name], cells, slvt))
    if arguments.top:
        cells = sum(row[2] * row[3] for row in rows)
        slvt = sum(row[2] * row[4] for row in rows)
        rows.append(("engine", "levels times copies", 1, cells, slvt))

    print(f"{'level':<13} {'copies':>6} {'cells':>8} {'SLVT':>7} {'share':>7}  input")
    misses = []
    for name, path, number, cells, slvt in rows:
        percent = 100.0 * slvt / cells
        print(f"{name:<13} {number:>6} {cells:>8} {slvt:>7} {percent:>6.2f}%  {path}")
        if percent > arguments.limit:
            misses.append(f"{name} {percent:.2f}%")
    if misses:
        print(f"slvt-share FAIL above {arguments.limit:g}%: " + ", ".join(misses))
        sys.exit(1)
    print(f"slvt-share PASS, at most {arguments.limit:g}% of cells")


if __name__ == "__main__":
    main()
