#!/usr/bin/env python3
# ============================================================================
# eco1_report.py: ECO 1 report of the routed slice
# ============================================================================

import argparse
import collections
import hashlib
import re
import sys
from pathlib import Path

FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "shift_hold_wns_ps"]
WORST = ["worst_setup_endpoint", "worst_hold_endpoint"]


def timing(path):
    """Figures and endpoint slacks of one timing file."""
    figures = {}
    endpoints = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "endpoint":
            endpoints[fields[1]] = (float(fields[3]), float(fields[5]))
        elif fields[0].startswith("worst_"):
            figures[fields[0]] = fields[1]
        elif fields[0] in FIGURES:
            figures[fields[0]] = float(fields[1])
        elif fields[0] != "corner":
            sys.exit(f"eco1_report: {path}: cannot read '{line}'")
    missing = [name for name in FIGURES + WORST if name not in figures]
    if missing:
        sys.exit(f"eco1_report: {path} lacks {' '.join(missing)}")
    return figures, endpoints


def violations(path):
    """Violations in a router report, counted as the final stage counts them."""
    return sum(1 for line in Path(path).read_text().splitlines() if re.match(r"^\s*violation type", line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--timing", nargs=4, required=True,
                        help="release SS, release FF, ECO SS and ECO FF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--release-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = collections.defaultdict(list)
    for line in Path(args.layout).read_text().splitlines():
        if line.startswith("fill "):
            kind, rest = line.split(" ", 2)[1], line.split(" ", 2)[2]
            layout[f"fill {kind}"].append(rest.split())
        else:
            kind, _, rest = line.partition(" ")
            layout[kind].append(rest)
    for kind in ("core", "added", "start", "fill out", "touched", "rerouted"):
        if not layout[kind]:
            sys.exit(f"eco1_report: {args.layout} has no '{kind}' line")

    lines = ["pwe_slice ECO 1: error event on a LOAD of a poisoned beat", ""]

    lines += ["1. Changed registers", ""]
    lines += [f"   {line}".rstrip() for line in Path(args.registers).read_text().splitlines()[1:]]
    lines += [""]

    lines += ["2. Connections", ""]
    lines += [f"   core {text}" for text in layout["core"]]
    lines += [""]

    moved = int(layout["start"][0].split()[-1]) if layout["start"] else -1
    removed = int(layout["start"][1].split()[-1]) if len(layout["start"]) > 1 else -1
    lines += ["3. Cells", "", f"   The cells below were added. Of the start cells {moved} moved, and {removed} were",
              "   removed, which are the fill and decap cells of section 4.", ""]
    lines += [f"   {'cell':22} {'master':22} {'x_um':>9} {'y_um':>9}  orient"]
    for text in layout["added"]:
        name, master, x, y, orient = text.split()
        lines.append(f"   {name:22} {master:22} {x:>9} {y:>9}  {orient}")
    lines += [""]

    lines += ["4. Fill and decap", ""]
    for kind, label in (("fill out", "taken out"), ("fill in", "put back")):
        items = layout[kind]
        masters = collections.Counter(item[1] for item in items)
        lines.append(f"   {label:10} {len(items):3} cells: " +
                     ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
        lines += [f"     {name:24} {master:22} {x:>9} {y:>9}" for name, master, x, y in items]
    lines += [""]

    touched = layout["touched"]
    shifted = [name for name in layout["rerouted"] if name not in touched]
    if removed != len(layout["fill out"]):
        sys.exit(f"eco1_report: {removed} start cells removed, {len(layout['fill out'])} of them fill")
    lines += ["5. Nets rerouted", ""]
    lines.append(f"   {len(layout['rerouted'])} nets whose wires changed: {len(touched)} whose pins the ECO "
                 f"changed, {len(shifted)} that the router moved to make way")
    lines.append("   touched: " + " ".join(touched))
    lines.append("   moved:   " + (" ".join(shifted) or "none"))
    lines += [""]

    count = violations(args.drc)
    lines += ["6. Router violations", "", f"   {count} left after the ECO route ({args.drc})", ""]

    before_ss, before_ff, after_ss, after_ff = (timing(path) for path in args.timing)
    lines += ["7. Timing on extracted wires (ps)", ""]
    lines.append(f"   {'figure':20} {'SS 1.1':>9} {'SS ECO':>9} {'FF 1.1':>9} {'FF ECO':>9}")
    for name in FIGURES:
        lines.append(f"   {name:20} {before_ss[0][name]:9.1f} {after_ss[0][name]:9.1f} "
                     f"{before_ff[0][name]:9.1f} {after_ff[0][name]:9.1f}")
    for name in WORST:
        lines.append(f"   {name}")
        for label, figures in (("SS 1.1", before_ss), ("SS ECO", after_ss), ("FF 1.1", before_ff), ("FF ECO", after_ff)):
            lines.append(f"     {label:8} {figures[0][name]}")
    lines += ["", "   Setup slack at SS and hold slack at FF at the D pins of the changed registers",
              "   and of the lane registers whose inputs the new gates share:", ""]
    lines.append(f"   {'':44} {'setup at SS':>19} {'hold at FF':>19}")
    lines.append(f"   {'pin':44} {'1.1':>9} {'ECO':>9} {'1.1':>9} {'ECO':>9}")
    for pin in sorted(after_ss[1]):
        lines.append(f"   {pin:44} {before_ss[1][pin][0]:9.1f} {after_ss[1][pin][0]:9.1f} "
                     f"{before_ff[1][pin][1]:9.1f} {after_ff[1][pin][1]:9.1f}")
    lines += [""]

    lef = Path(args.lef).read_bytes()
    release = Path(args.release_lef).read_bytes()
    if lef != release:
        sys.exit(f"eco1_report: {args.lef} differs from {args.release_lef}")
    lines += ["8. Abstract", "",
              f"   {args.lef} equals {args.release_lef} byte for byte ({len(lef)} bytes, sha256 "
              f"{hashlib.sha256(lef).hexdigest()[:16]}). It holds no date or path line.", ""]

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco1_report: {len(layout['added'])} cells added, {len(layout['fill out'])} fill taken out, "
          f"{len(layout['fill in'])} put back, {len(layout['rerouted'])} nets rerouted, {count} router violations")


if __name__ == "__main__":
    sys.exit(main())
