# ============================================================================
# bumps.py: supply bump points on the top's M9 straps
# ============================================================================

import argparse
import re
import sys


def straps(path, layer):
    """Centre lines of the vertical straps of each supply net on a layer."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    found = {}
    for entry in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        pattern = rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x0, y0, x1, y1 in re.findall(pattern, entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                found.setdefault(name.group(1), set()).add(
                    (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    height = (int(die.group(4)) - int(die.group(2))) / units
    return found, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each rail, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    found, height = straps(arguments.def_file, arguments.layer)
    # Bump rows on the pitch, centred in the die's height
    rows = int(height // arguments.pitch)
    first = (height - (rows - 1) * arguments.pitch) / 2
    heights = [round(first + row * arguments.pitch, 3) for row in range(rows)]

    lines = ["# Supply bumps on the top's straps, written by flow/bumps.py from the routed DEF", "[power]"]
    for net in arguments.nets:
        lines_of_net = sorted(found.get(net, []))
        if not lines_of_net:
            raise SystemExit(f"bumps: no {arguments.layer} straps of {net}")
        # One bump column on every strap of the rail, the columns a pitch apart
        columns = []
        for x, low, high in lines_of_net:
            if not columns or x - columns[-1][0] >= arguments.pitch - 1e-6:
                columns.append((x, low, high))
        points = [[arguments.layer, round(x, 3), y] for x, low, high in columns for y in heights if low <= y <= high]
        if not points:
            raise SystemExit(f"bumps: no bump of {net} lands on a strap")
        text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"bumps: {net}, {len(points)} points on {len(columns)} straps")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
