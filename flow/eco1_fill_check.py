#!/usr/bin/env python3
# ============================================================================
# eco1_fill_check.py: fill and decap changes of an ECO stay local
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if match is None:
                sys.exit(f"eco1_fill_check: unparsed component in {path}: {pending.strip()[:120]}")
            name, master, _, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
            pending = ""
    if not inside or not cells:
        sys.exit(f"eco1_fill_check: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="fill and decap master patterns")
    parser.add_argument("--new-prefix", required=True, help="name prefix of the ECO's own cells")
    parser.add_argument("--reach-um", type=float, default=5.0)
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    fill = re.compile("|".join(pattern.replace("*", ".*") for pattern in args.fill) + "$")
    start = components(args.start)
    final = components(args.final)
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])

    faults = []
    new_logic = [name for name in added if not fill.match(final[name][0])]
    reach = args.reach_um * args.units
    anchors = [(final[name][1], final[name][2]) for name in new_logic]

    def near(cell):
        return any(abs(cell[1] - x) <= reach and cell[2] == y for x, y in anchors)

    for name in changed:
        faults.append(f"{name} changed from {start[name]} to {final[name]}")
    for name in removed:
        if not fill.match(start[name][0]):
            faults.append(f"{name} ({start[name][0]}) removed, not a fill or decap cell")
        elif not near(start[name]):
            faults.append(f"fill {name} removed away from every new cell")
    for name in added:
        if not name.startswith(args.new_prefix):
            faults.append(f"{name} added without the ECO's prefix")
        elif fill.match(final[name][0]) and not near(final[name]):
            faults.append(f"fill {name} added away from every new cell")

    removed_fill = sum(1 for name in removed if fill.match(start[name][0]))
    added_fill = sum(1 for name in added if fill.match(final[name][0]))
    print(f"eco1 fill: {len(new_logic)} logic cells added, {removed_fill} fill and decap cells taken out, "
          f"{added_fill} put back, held to {args.reach_um:g} um of a new cell in its row")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"eco1 fill: {len(faults)} faults")
        return 1
    print("eco1 fill: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
