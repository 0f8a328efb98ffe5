#!/usr/bin/env python3
# ---------------------------------------------------------------
# merge_gds.py : a level's GDS with its macros' layouts
# ---------------------------------------------------------------
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--add', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.base)
    if not layout.has_cell(args.top):
        sys.exit(f'merge_gds: {args.base} has no cell {args.top}')

    # A macro's own file replaces whatever the base holds under its name,
    # so that the base's copy (or an empty stand-in) never survives
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.add:
        layout.read(path, options)
        print(f'merge_gds: {path} merged')

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f'merge_gds: top cells are {" ".join(tops)}, not {args.top} alone')

    layout.write(args.output)
    print(f'merge_gds: {args.output} written, {layout.cells()} cells under {args.top}')


if __name__ == '__main__':
    main()
