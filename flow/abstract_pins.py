# ============================================================================
# abstract_pins.py: abstract obstructions at the edge pins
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
    parser.add_argument("--cut-keep", type=float, required=True,
                        help="depth behind each edge pin in which the block's cuts are shown")
    parser.add_argument("--cut-side", type=float, required=True,
                        help="width beside each edge pin in which the block's cuts are shown")
    parser.add_argument("--gds", required=True, help="the routed block's stream")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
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
    # GDS layer of each cut layer, from the technology's layer map
    with open(args.tech) as handle:
        layer_map = dict(re.findall(r"'(V\d) : (\d+/\d+)'", handle.read()))
    stream = db.Layout()
    stream.read(args.gds)
    scale = stream.dbu * units

    def block_cuts(via, area):
        if via not in layer_map:
            raise SystemExit(f"{args.tech}: no GDS layer for {via}")
        number, datatype = map(int, layer_map[via].split("/"))
        index = stream.find_layer(number, datatype)
        if index is None:
            return db.Region()
        shapes = db.Region(stream.top_cell().begin_shapes_rec(index)).transformed(db.ICplxTrans(scale))
        return shapes & area

    # The block's own cuts on either side of each edge pin's layer, in the pin
    # and the band behind it, are shown to the top, whose vias on the pin
    # then keep their spacing to them
    keep = {}
    areas = {}
    cuts = {}
    edge_pins = []
    count = 0
    for match in PIN.finditer(text[:start]):
        for layer, x1, y1, x2, y2 in rects(match.group(2)):
            if layer not in args.layers:
                continue
            pin_box = box(x1, y1, x2, y2)
            side, deep = args.cut_side, args.cut_keep
            if x1 <= 0:
                cut = (x1, y1 - side, x2 + deep, y2 + side)
                x2 += args.behind
            elif x2 >= width:
                cut = (x1 - deep, y1 - side, x2, y2 + side)
                x1 -= args.behind
            elif y1 <= 0:
                cut = (x1 - side, y1, x2 + side, y2 + deep)
                y2 += args.behind
            elif y2 >= height:
                cut = (x1 - side, y1 - deep, x2 + side, y2)
                y1 -= args.behind
            else:
                continue
            keep.setdefault(layer, db.Region()).insert(box(x1, y1, x2, y2))
            level = int(layer[1:])
            for via in (f"V{level - 1}", f"V{level}"):
                areas.setdefault(via, db.Region()).insert(box(*cut))
            edge_pins.append((match.group(1), level, pin_box))
            count += 1
    for via, area in areas.items():
        cuts[via] = block_cuts(via, area)

    # A cut that lies on a pin is the pin's own via, and is written in the
    # pin's port. As an obstruction it has no net, and the top's router
    # counted its own via on the same pin as a short with it (63 markers).
    port_cuts = {}
    for name, level, pin_box in edge_pins:
        for via in (f"V{level - 1}", f"V{level}"):
            if via not in cuts:
                continue
            on_pin = cuts[via].interacting(db.Region(pin_box))
            if not on_pin.is_empty():
                port_cuts.setdefault(name, []).append((via, on_pin))
                cuts[via] -= on_pin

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
    for layer in sorted(cuts):
        if cuts[layer].is_empty():
            continue
        lines.append(f"    LAYER {layer} ;")
        for polygon in cuts[layer].each_merged():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                b = piece.bbox()
                lines.append(f"     RECT  {b.left / units:g} {b.bottom / units:g} {b.right / units:g} {b.top / units:g} ;")
    def with_cuts(match):
        name, body = match.group(1), match.group(0)
        if name not in port_cuts:
            return body
        added = []
        for via, region in port_cuts[name]:
            added.append(f"      LAYER {via} ;")
            for polygon in region.each_merged():
                b = polygon.bbox()
                added.append(f"        RECT  {b.left / units:g} {b.bottom / units:g} {b.right / units:g} {b.top / units:g} ;")
        at = body.index("\n    END\n", body.index("    PORT\n"))
        return body[:at] + "\n" + "\n".join(added) + body[at:]

    pins = PIN.sub(with_cuts, text[:start])
    with open(args.lef, "w") as handle:
        handle.write(pins + "\n".join(lines) + text[end:])
    shown = " ".join(f"{via} {cuts[via].count()}" for via in sorted(cuts))
    in_ports = sum(region.count() for entries in port_cuts.values() for via, region in entries)
    print(f"{args.lef}: obstructions cleared at {count} pins, {args.behind} um behind each; "
          f"the block's cuts within {args.cut_keep} um behind them shown: {shown}; {in_ports} on pins, in their ports")


if __name__ == "__main__":
    sys.exit(main())
