"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--empty", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map
    # The technology file names its LEF relative to the DEF's folder, and a DEF
    # read from elsewhere would lose its vias, so the LEFs are given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Cells from their layouts
    # The DEF reader draws each cell from its LEF. Those drawings are cleared
    # and the cells' GDS read on top, which fills each cell of the same name.
    # Vias and the design's own cell stay as read.
    macros = macro_names(args.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Design alone
    # The cell libraries bring every cell that they hold; only those under the
    # design's cell are written.
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.empty) if args.empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"{cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"ERROR: {cell.name} has no layout", file=sys.stderr)
                faults += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: {cell.name} is not placed in {args.top}", file=sys.stderr)
            faults += 1
    if faults:
        sys.exit(1)

    # No dates in the file, so that a layout written again is the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"wrote {args.out}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
