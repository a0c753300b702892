# ============================================================================
# abstract_pins.py: clears abstract obstructions over and behind pins
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)
LAYER = re.compile(r"LAYER (\S+) ;")
RECT = re.compile(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")


def rects(text):
    """(layer, x1, y1, x2, y2) of every RECT in a LEF body."""
    layer = None
    for line in text.splitlines():
        found = LAYER.search(line)
        if found:
            layer = found.group(1)
            continue
        found = RECT.search(line)
        if found and layer:
            yield (layer, *map(float, found.groups()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--behind", type=float, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{args.lef}: no obstructions")
    units = 1000
    found = re.search(r"DATABASE MICRONS (\d+)", text)
    if found:
        units = int(found.group(1))

    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))

    # Each pin's rectangle, drawn on into the block by the clearance, on the
    # side away from the edge that it stands on
    keep = {}
    count = 0
    for match in PIN.finditer(text[:start]):
        for layer, x1, y1, x2, y2 in rects(match.group(2)):
            if layer not in args.layers:
                continue
            if x1 <= 0:
                x2 += args.behind
            elif x2 >= width:
                x1 -= args.behind
            elif y1 <= 0:
                y2 += args.behind
            elif y2 >= height:
                y1 -= args.behind
            else:
                continue
            keep.setdefault(layer, db.Region()).insert(box(x1, y1, x2, y2))
            count += 1

    # Obstructions by layer, in their order in the file
    order = []
    shapes = {}
    for layer, x1, y1, x2, y2 in rects(text[start:end]):
        if layer not in shapes:
            order.append(layer)
            shapes[layer] = db.Region()
        shapes[layer].insert(box(x1, y1, x2, y2))

    lines = ["", "  OBS"]
    for layer in order:
        region = shapes[layer]
        if layer in keep:
            region = region - keep[layer]
        lines.append(f"    LAYER {layer} ;")
        for polygon in region.each_merged():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                b = piece.bbox()
                lines.append(f"     RECT  {b.left / units:g} {b.bottom / units:g} {b.right / units:g} {b.top / units:g} ;")
    with open(args.lef, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"{args.lef}: obstructions cleared at {count} pins, {args.behind} um behind each")


if __name__ == "__main__":
    sys.exit(main())
