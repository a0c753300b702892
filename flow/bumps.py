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
                    (int(x0) / units, int(width) / units,
                     min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    return found, width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    found, die_width, height = straps(arguments.def_file, arguments.layer)
    half = arguments.pad / 2
    # Bump rows on the pitch, centred in the die's height
    rows = int(height // arguments.pitch)
    first = (height - (rows - 1) * arguments.pitch) / 2
    heights = [round(first + row * arguments.pitch, 3) for row in range(rows)]

    for net in arguments.nets:
        if not found.get(net):
            raise SystemExit(f"bumps: no {arguments.layer} straps of {net}")
    # Bump columns on the pitch, the rails interleaved between them, each pad
    # inside the die
    origin = min(x for x, width, low, high in found[arguments.nets[0]])

    lines = ["# Supply bumps on the top's straps, written by flow/bumps.py from the routed DEF", "[power]"]
    for index, net in enumerate(arguments.nets):
        lines_of_net = sorted(found[net])
        columns = []
        aim = origin + index * arguments.pitch / len(arguments.nets)
        while aim - arguments.pitch >= half:
            aim -= arguments.pitch
        while aim <= die_width - half:
            x = min(lines_of_net, key=lambda line: abs(line[0] - aim))[0]
            if half <= x <= die_width - half and (not columns or x > columns[-1]):
                columns.append(x)
            aim += arguments.pitch
        # Each pad feeds the straps of its net that lie wholly under it, at
        # points one strap width apart along them, since a point stands for
        # a square of its wire's width
        points = []
        for column in columns:
            for y in heights:
                for x, width, low, high in lines_of_net:
                    if abs(x - column) + width / 2 > half + 1e-6:
                        continue
                    count = max(1, int(arguments.pad / width + 1e-6))
                    for step in range(count):
                        point = y + (step - (count - 1) / 2) * width
                        if low <= point <= high:
                            points.append((round(x, 3), round(point, 3)))
        if not points:
            raise SystemExit(f"bumps: no bump of {net} lands on a strap")
        text = ", ".join(f'["{arguments.layer}", {x}, {y}]' for x, y in points)
        lines.append(f"sources.{net} = [{text}]")
        print(f"bumps: {net}, {len(columns) * len(heights)} bumps of {arguments.pad:g} um, {len(points)} points")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
