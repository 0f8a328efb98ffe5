#!/usr/bin/env python3
# ---------------------------------------------------------------
# report_units.py : cells, flip-flops and area by unit and level
# ---------------------------------------------------------------
import argparse
import re
import sys

from netlist import Netlist, Totals, read_liberty

# Unit of each kept module, by the first pattern that its module or
# instance name matches. What matches none belongs to the level's own
# control logic.
LANE_UNITS = [
    ('generator',    r'generator'),
    ('accumulator',  r'accumulator'),
]
TOP_UNITS = [
    ('ingest',        r'ingest'),
    ('solver',        r'solver'),
    ('sequencer',     r'sequencer'),
    ('result output', r'result'),
    ('BIST access',   r'bist'),
    ('control',       r'control|axil'),
]
LANE_REST = 'lane control'
TOP_REST = 'top glue'


def by_unit(netlist, top, units, rest, skip=()):
    found = {name: Totals() for name, _ in units}
    found[rest] = Totals()
    for instance, master, totals in netlist.children(top):
        if master in skip:
            continue
        unit = next((name for name, pattern in units
                     if re.search(pattern, master) or re.search(pattern, instance)), rest)
        found[unit].add(totals)
    return found


def print_table(title, rows):
    print(title)
    print(f"  {'unit':<16} {'cells':>9} {'flops':>8} {'area um2':>12} {'with scan':>12}"
          f" {'macros':>7} {'macro um2':>12}")
    for name, totals in rows:
        print(f"  {name:<16} {totals.cells:>9,} {totals.flops:>8,} {totals.area:>12,.0f}"
              f" {totals.scan_area:>12,.0f} {totals.macros:>7} {totals.macro_area:>12,.0f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--lane', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lanes', type=int, required=True)
    parser.add_argument('--top-name', default='fitter', help="the top's module name")
    parser.add_argument('--lane-name', default='fitter_lane', help="the lane's module name")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    lane = Netlist(args.lane, library)
    top = Netlist(args.top, library)

    # Lane level
    lane_units = by_unit(lane, args.lane_name, LANE_UNITS, LANE_REST)
    lane_total = lane.totals(args.lane_name)
    print_table(args.lane_name, list(lane_units.items()) + [('total', lane_total)])

    # Top level, the lanes apart
    top_units = by_unit(top, args.top_name, TOP_UNITS, TOP_REST, skip=(args.lane_name,))
    top_own = Totals()
    for totals in top_units.values():
        top_own.add(totals)
    lanes = Totals()
    lanes.add(lane_total, args.lanes)
    everything = Totals()
    everything.add(top_own)
    everything.add(lanes)
    print_table(f'{args.top_name} (LANES = {args.lanes})',
                list(top_units.items()) + [('top own', top_own), (f'{args.lanes} lanes', lanes),
                                           ('total', everything)])

    unknown = (lane.unknown | top.unknown) - {args.lane_name}
    if unknown:
        print('cells missing from the libraries: ' + ' '.join(sorted(unknown)), file=sys.stderr)
        return 1
    if not any(master == args.lane_name for master, _ in top.modules.get(args.top_name, [])):
        print(f'the top holds no {args.lane_name} instance', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
