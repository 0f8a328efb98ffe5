#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_edit.py : one front-end change in a copy of a GDS
# ---------------------------------------------------------------
import argparse
import sys

import klayout.db as db

ACTIV   = (1, 0)
GATPOLY = (5, 0)
PSD     = (14, 0)


def add_shape(layout, top):
    # A 1 um square of Activ at the die centre
    centre = top.bbox().center()
    half = int(0.5 / layout.dbu)
    top.shapes(layout.layer(*ACTIV)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    return f'Activ square at {centre.x * layout.dbu:.2f} {centre.y * layout.dbu:.2f} um'


def move_instance(layout, top):
    # The first standard cell under the top, one site to the east
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith('sg13g2_') and not cell.name.startswith('sg13g2_fill'):
            instance.transform(db.Trans(db.Vector(int(round(0.48 / layout.dbu)), 0)))
            return f'{cell.name} moved 0.48 um east'
    raise SystemExit('gds_edit: no standard cell under the top')


def widen_gate(layout, top):
    # The first GatPoly shape of the first cell that holds one, 5 nm
    # wider on every side
    index = layout.find_layer(*GATPOLY)
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.shapes(index).is_empty():
            continue
        for shape in cell.shapes(index).each():
            polygon = shape.polygon
            shape.polygon = polygon.sized(int(round(0.005 / layout.dbu)))
            return f'one GatPoly shape of {cell.name} widened by 5 nm a side'
    raise SystemExit('gds_edit: no GatPoly shape')


def drop_layer(layout, top):
    layout.delete_layer(layout.find_layer(*PSD))
    return 'pSD deleted'


def empty_macro(layout, top):
    # Every shape and child cell of the first SRAM removed, its
    # references kept
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith('RM_IHPSG13'):
            cell.prune_subcells()
            cell.clear()
            return f'{cell.name} emptied'
    raise SystemExit('gds_edit: no SRAM under the top')


EDITS = {
    'add-shape':     add_shape,
    'move-instance': move_instance,
    'widen-gate':    widen_gate,
    'drop-layer':    drop_layer,
    'empty-macro':   empty_macro,
}


def main():
    parser = argparse.ArgumentParser(description='one front-end change in a copy of a GDS')
    parser.add_argument('edit', choices=sorted(EDITS))
    parser.add_argument('--input', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    print(f'gds_edit: {EDITS[args.edit](layout, top)}')
    layout.write(args.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
