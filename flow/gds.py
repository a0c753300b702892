# ============================================================================
# gds.py: GDS stream of a routed DEF with its cells' layouts
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def component_masters(path):
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, in order")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells without a layout, kept empty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            raise SystemExit(f"gds: {path} is missing")

    # The platform's layer map and LEF/DEF options, with the LEF files given
    # here by full path; the technology's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        raise SystemExit(f"gds: {len(top_cells)} top cells after reading the DEF")
    top = top_cells[0]

    # Cell layouts replace the LEF abstracts of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for path in arguments.gds:
        source = db.Layout()
        source.read(path)
        found.update(cell.name for cell in source.each_cell())
        layout.read(path, merge)

    # Cells with no layout stay as empty black boxes; any other is an error
    missing = []
    for name in sorted(component_masters(arguments.def_file) - found):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow_empty):
            cell = layout.cell(name)
            cell.clear_shapes()
            cell.clear_insts()
            print(f"gds: {name} has no layout and stays an empty cell")
        else:
            missing.append(name)
    if missing:
        raise SystemExit("gds: no layout for " + " ".join(missing[:10]))

    # Cells of the libraries that the design does not use
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep and cell.parent_cells() == 0:
            cell.prune_cell()

    renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
    if renamed:
        raise SystemExit("gds: cells renamed in the merge: " + " ".join(renamed[:10]))
    if len(layout.top_cells()) != 1:
        raise SystemExit("gds: more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

    # No time stamps, so that equal layouts stream to equal files
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"gds: {arguments.out}, top cell {top.name}, {len(keep)} cells")


if __name__ == "__main__":
    sys.exit(main())
