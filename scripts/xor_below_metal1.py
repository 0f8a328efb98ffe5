#!/usr/bin/env python3
# ---------------------------------------------------------------
# xor_below_metal1.py : XOR of the layers below Metal1
# ---------------------------------------------------------------
import argparse
import re
import sys
import time

import klayout.db as db

# ===============================================================
# Layers below Metal1
# ===============================================================
# Every layer and datatype of the kit's layer table that lies under
# Metal1 in the process stack, with the recognition layers that mark
# devices and cell outlines
BELOW_METAL1 = [
    ('Substrate.drawing',    40,  0),
    ('Substrate.text',       40, 25),
    ('Activ.drawing',         1,  0),
    ('Activ.label',           1,  1),
    ('Activ.pin',             1,  2),
    ('Activ.net',             1,  3),
    ('Activ.boundary',        1,  4),
    ('Activ.lvs',             1, 19),
    ('Activ.mask',            1, 20),
    ('Activ.filler',          1, 22),
    ('Activ.nofill',          1, 23),
    ('Activ.OPC',             1, 26),
    ('Activ.iOPC',            1, 27),
    ('Activ.noqrc',           1, 28),
    ('GatPoly.drawing',       5,  0),
    ('GatPoly.label',         5,  1),
    ('GatPoly.pin',           5,  2),
    ('GatPoly.net',           5,  3),
    ('GatPoly.boundary',      5,  4),
    ('GatPoly.filler',        5, 22),
    ('GatPoly.nofill',        5, 23),
    ('GatPoly.OPC',           5, 26),
    ('GatPoly.iOPC',          5, 27),
    ('GatPoly.noqrc',         5, 28),
    ('PolyRes.drawing',     128,  0),
    ('PolyRes.label',       128,  1),
    ('PolyRes.pin',         128,  2),
    ('PolyRes.net',         128,  3),
    ('PolyRes.boundary',    128,  4),
    ('NWell.drawing',        31,  0),
    ('NWell.label',          31,  1),
    ('NWell.pin',            31,  2),
    ('NWell.net',            31,  3),
    ('NWell.boundary',       31,  4),
    ('NWell.text',           31, 25),
    ('isoNWell.drawing',    257,  0),
    ('nBuLay.drawing',       32,  0),
    ('nBuLay.label',         32,  1),
    ('nBuLay.pin',           32,  2),
    ('nBuLay.net',           32,  3),
    ('nBuLay.boundary',      32,  4),
    ('nBuLay.block',         32, 21),
    ('nBuLayCut.drawing',   131,  0),
    ('RedBuLay.drawing',     92,  0),
    ('PWell.drawing',        46,  0),
    ('PWell.label',          46,  1),
    ('PWell.pin',            46,  2),
    ('PWell.net',            46,  3),
    ('PWell.boundary',       46,  4),
    ('PWell.block',          46, 21),
    ('pSD.drawing',          14,  0),
    ('nSD.drawing',           7,  0),
    ('nSD.block',             7, 21),
    ('SalBlock.drawing',     28,  0),
    ('ThickGateOx.drawing',  44,  0),
    ('NLDB.drawing',         15,  0),
    ('PLDB.drawing',         45,  0),
    ('NLDD.drawing',        112,  0),
    ('PLDD.drawing',        113,  0),
    ('NExt.drawing',        114,  0),
    ('PExt.drawing',        115,  0),
    ('NExtHV.drawing',      116,  0),
    ('PExtHV.drawing',      117,  0),
    ('INLDPWL.drawing',     127,  0),
    ('EXTBlock.drawing',    111,  0),
    ('BiWind.drawing',        3,  0),
    ('BiWind.OPC',            3, 26),
    ('BasPoly.drawing',      13,  0),
    ('BasPoly.label',        13,  1),
    ('BasPoly.pin',          13,  2),
    ('BasPoly.net',          13,  3),
    ('BasPoly.boundary',     13,  4),
    ('EmWind.drawing',       33,  0),
    ('EmWind.OPC',           33, 26),
    ('EmWind3.drawing',      90,  0),
    ('EmWiHV.drawing',      156,  0),
    ('EmWiHV3.drawing',      91,  0),
    ('EmPoly.drawing',       55,  0),
    ('DeepCo.drawing',       35,  0),
    ('ColOpen.drawing',     101,  0),
    ('ColWind.drawing',     139,  0),
    ('Varicap.drawing',      70,  0),
    ('SMOS.drawing',         93,  0),
    ('Cont.drawing',          6,  0),
    ('Cont.net',              6,  3),
    ('Cont.boundary',         6,  4),
    ('Cont.OPC',              6, 26),
    ('Recog.drawing',        99,  0),
    ('Recog.pin',            99,  2),
    ('Recog.esd',            99, 30),
    ('Recog.diode',          99, 31),
    ('Recog.otp',            99, 37),
    ('Recog.pdiode',         99, 38),
    ('Recog.mom',            99, 39),
    ('Recog.pcm',            99, 100),
    ('DigiBnd.drawing',      16,  0),
    ('DigiBnd.drawing0',     16, 10),
    ('DigiSub.drawing',      60,  0),
    ('SRAM.drawing',         25,  0),
    ('SRAM.label',           25,  1),
    ('SRAM.boundary',        25,  4),
    ('RES.drawing',          24,  0),
    ('RES.label',            24,  1),
    ('TRANS.drawing',        26,  0),
    ('HeatTrans.drawing',    51,  0),
    ('HeatRes.drawing',      52,  0),
    ('MemCap.drawing',       69,  0),
    ('RadHard.drawing',      68,  0),
    ('IC.drawing',           48,  0),
    ('NoDRC.drawing',        62,  0),
    ('prBoundary.drawing',  189,  0),
    ('prBoundary.label',    189,  1),
    ('prBoundary.boundary', 189,  4),
]

# Layer numbers of Metal1, the layers above it and the layers of other
# process options (back side, sensors, exchange), and the text layer of the
# instance names. A layer that no table names fails the check rather than
# being skipped.
OTHER_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, 36, 129, 146, 9, 160, 27, 39,
                41, 148, 20, 23, 72, 73, 74, 75, 76, 77, 54, 83, 84, 132, 142, 135, 136, 137, 138, 149,
                151, 152, 157, 78, 79, 85, 86, 87, 88, 89, 97, 109, 110, 118, 119, 98, 124, 143, 145,
                147, 153, 154, 155, 159, 190, 191, 192, 193, 194}
NOT_COMPARED = {(63, 0): 'TEXT.drawing'}
MACRO_EXEMPT = re.compile(r'^(sg13g2_|VIA_|via)')


class Failure(Exception):
    pass


# ===============================================================
# Layout
# ===============================================================
class Gds:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Failure(f'{path} cannot be read: {str(error).splitlines()[0]}')
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Failure(f'{path} has {len(tops)} top cells, not one')
        self.top = tops[0]
        self.layers = {(info.layer, info.datatype): index for index, info in
                       ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}
        self.occurrences = self.count_occurrences()

    def count_occurrences(self):
        """Flat occurrences of every cell under the top, array instances counted in full."""
        occurrences = {self.top.cell_index(): 1}
        for parent_index in self.layout.each_cell_top_down():
            parent_count = occurrences.get(parent_index, 0)
            if not parent_count:
                continue
            for instance in self.layout.cell(parent_index).each_inst():
                child = instance.cell_index
                occurrences[child] = occurrences.get(child, 0) + parent_count * instance.size()
        return occurrences

    def flat_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(count * self.layout.cell(cell).shapes(index).size()
                   for cell, count in self.occurrences.items())

    def cell_names(self):
        return {self.layout.cell(index).name for index in self.occurrences}

    def listed_shapes(self, name):
        """Shapes on the listed layers in one cell and everything below it."""
        cell = self.layout.cell(name)
        indexes = [self.layers[(layer, datatype)] for _, layer, datatype in BELOW_METAL1
                   if (layer, datatype) in self.layers]
        total = 0
        for child in [cell] + [self.layout.cell(index) for index in cell.called_cells()]:
            total += sum(child.shapes(index).size() for index in indexes)
        return total


# ===============================================================
# Checks
# ===============================================================
def check_layers(gds):
    listed = {(layer, datatype) for _, layer, datatype in BELOW_METAL1}
    unknown = [key for key in gds.layers
               if key not in listed and key not in NOT_COMPARED and key[0] not in OTHER_LAYERS]
    return [f'{gds.path}: layer {layer}/{datatype} is in no layer table' for layer, datatype in sorted(unknown)]


def check_references(base, respin):
    failures = []
    base_names, respin_names = base.cell_names(), respin.cell_names()
    for name in sorted(base_names - respin_names):
        failures.append(f'cell {name} is referenced in the base only')
    for name in sorted(respin_names - base_names):
        failures.append(f'cell {name} is referenced in the respin only')

    # A reference whose cell is empty in one file only, such as a macro
    # whose GDS the merge left out
    for name in sorted(base_names & respin_names):
        base_shapes, respin_shapes = base.listed_shapes(name), respin.listed_shapes(name)
        if (base_shapes == 0) != (respin_shapes == 0):
            failures.append(f'cell {name} holds {base_shapes} shapes below Metal1 in the base '
                            f'and {respin_shapes} in the respin')

    # Macros directly under the top must hold their devices in both. Via
    # cells of the router hold metal only.
    for gds in (base, respin):
        for index in gds.top.each_child_cell():
            cell = gds.layout.cell(index)
            if not MACRO_EXEMPT.match(cell.name) and gds.listed_shapes(cell.name) == 0:
                failures.append(f'{gds.path}: macro {cell.name} holds no shape below Metal1')
    return failures


def xor_tiled(base, respin, key, tile, threads):
    """Polygons of base XOR respin on one layer, flat, in tiles."""
    result = db.Region()
    processor = db.TilingProcessor()
    for name, gds in (('base', base), ('respin', respin)):
        processor.input(name, gds.layout, gds.top.cell_index(), gds.layers[key])
    processor.output('difference', result)
    processor.dbu = base.layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue('_output(difference, base ^ respin)')
    processor.execute('xor below Metal1')
    return result.count()


def xor_deep(base, respin, key, store):
    """Polygons of base XOR respin on one layer, kept in the hierarchy, counted flat."""
    regions = [db.Region(gds.top.begin_shapes_rec(gds.layers[key]), store) for gds in (base, respin)]
    return (regions[0] ^ regions[1]).count()


def main():
    parser = argparse.ArgumentParser(description='XOR of the layers below Metal1')
    parser.add_argument('--base', required=True, help='GDS of the base revision')
    parser.add_argument('--respin', required=True, help='GDS of the respin, same level')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--mode', choices=('deep', 'tiled'), default='deep',
                        help='hierarchical XOR, or flat in tiles')
    parser.add_argument('--tile', type=float, default=250.0, help='tile edge in um, tiled mode')
    args = parser.parse_args()

    start = time.monotonic()
    try:
        base = Gds(args.base)
        respin = Gds(args.respin)
        read_seconds = time.monotonic() - start
        failures = check_layers(base) + check_layers(respin)
        if base.top.name != respin.top.name:
            failures.append(f'top cells differ: {base.top.name} and {respin.top.name}')
        if abs(base.layout.dbu - respin.layout.dbu) > 1e-12:
            failures.append(f'database units differ: {base.layout.dbu} and {respin.layout.dbu} um')
        failures += check_references(base, respin)
        if failures:
            raise Failure('; '.join(failures[:20]) + (f' and {len(failures) - 20} more' if len(failures) > 20 else ''))

        print(f'xor_below_metal1: base   {args.base} ({base.top.name})')
        print(f'xor_below_metal1: respin {args.respin} ({respin.top.name})')
        store = db.DeepShapeStore()
        store.threads = args.threads
        print(f'xor_below_metal1: {"layer":<20} {"gds":>7} {"base":>12} {"respin":>12} {"xor":>8}')
        differing = 0
        compared = 0
        for name, layer, datatype in BELOW_METAL1:
            key = (layer, datatype)
            in_base, in_respin = key in base.layers, key in respin.layers
            if not in_base and not in_respin:
                continue
            base_count, respin_count = base.flat_count(key), respin.flat_count(key)
            if in_base != in_respin:
                raise Failure(f'layer {name} ({layer}/{datatype}) is in the '
                              f'{"base" if in_base else "respin"} only')
            if args.mode == 'tiled':
                count = xor_tiled(base, respin, key, args.tile, args.threads)
            else:
                count = xor_deep(base, respin, key, store)
            compared += 1
            differing += count > 0
            print(f'xor_below_metal1: {name:<20} {f"{layer}/{datatype}":>7} '
                  f'{base_count:>12} {respin_count:>12} {count:>8}')
        if not compared:
            raise Failure('neither file holds a layer below Metal1')
        for (layer, datatype), name in NOT_COMPARED.items():
            print(f'xor_below_metal1: {name} ({layer}/{datatype}) is not a mask layer and is not compared')
    except Failure as error:
        print(f'xor_below_metal1: FAIL, {error}')
        return 1
    except Exception as error:
        print(f'xor_below_metal1: FAIL, {type(error).__name__}: {error}')
        return 1

    seconds = time.monotonic() - start
    detail = f'{args.tile:.0f} um tiles' if args.mode == 'tiled' else 'deep'
    print(f'xor_below_metal1: {compared} layers in {seconds:.1f} s ({read_seconds:.1f} s reading), '
          f'{args.threads} threads, {detail}')
    if differing:
        print(f'xor_below_metal1: FAIL, {differing} layers differ')
        return 1
    print('xor_below_metal1: PASS, the XOR is empty')
    return 0


if __name__ == '__main__':
    sys.exit(main())
