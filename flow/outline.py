#!/usr/bin/env python3
# ---------------------------------------------------------------
# outline.py : lane and die outlines from the synthesized areas
# ---------------------------------------------------------------
import argparse
import math
import sys

from netlist import Netlist, read_liberty

# ===============================================================
# Floorplan rules
# ===============================================================
UTILIZATION  = 0.62     # cells and SRAMs over the core, both levels
CHANNEL      = 15.12    # um, four rows, beside the columns
LANE_CHANNEL = 30.24    # um, eight rows, between lanes, for the buffers of nets that cross the die
SITE_WIDTH   = 0.48
ROW_HEIGHT   = 3.78
DIE_MARGIN   = 20.0     # um from the top's core to its die, at least
LANE_MARGIN  = 3.78     # um from the lane's core to its outline, at least
WEST_COLUMN  = 60.0     # um, least width of the ingest column
SRAM_HEIGHT  = 118.78
LANE_CENTRE  = 60.0     # um, least free height between the SRAM rows
DIE_LIMIT    = 7.0e6    # um2


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


# Margins on the site and row grid, since the floorplan snaps the core to it
def margins(least):
    return snap(least, SITE_WIDTH), snap(least, ROW_HEIGHT)


def solve_lane_height(lane_area, east_area, lanes):
    """Lane core height that gives a 2:1 die with the lanes stacked north to south."""
    lane_margin_x, lane_margin_y = margins(LANE_MARGIN)
    die_margin_x, die_margin_y = margins(DIE_MARGIN)

    def excess(height):
        stack = lanes * (height + 2 * lane_margin_y) + (lanes - 1) * LANE_CHANNEL
        core_width = east_area / stack + WEST_COLUMN + 2 * CHANNEL + lane_area / height + 2 * lane_margin_x
        return core_width + 2 * die_margin_x - 2 * (stack + 2 * die_margin_y)

    low, high = 2 * SRAM_HEIGHT + LANE_CENTRE, 2000.0
    if excess(low) < 0:
        return low
    for _ in range(100):
        middle = (low + high) / 2
        low, high = (middle, high) if excess(middle) > 0 else (low, middle)
    return high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--lane', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lanes', type=int, required=True)
    parser.add_argument('--top-name', default='fitter', help="the top's module name")
    parser.add_argument('--lane-name', default='fitter_lane', help="the lane's module name")
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    lane = Netlist(args.lane, library).totals(args.lane_name)
    top_netlist = Netlist(args.top, library)
    top = top_netlist.totals(args.top_name)
    ingest = next((totals for instance, master, totals in top_netlist.children(args.top_name)
                   if 'ingest' in master or 'ingest' in instance), None)
    if lane.cells == 0 or top.cells == 0 or ingest is None:
        print('outline: a netlist is empty or has no ingest unit', file=sys.stderr)
        return 1

    # Lane: cells with scan flops, and SRAMs, at the utilization, as a
    # horizontal band. The east column holds every unit of the top but the
    # ingest at the same utilization.
    lane_core_area = (lane.scan_area + lane.macro_area) / UTILIZATION
    top_core_area = top.scan_area / UTILIZATION
    east_core_area = (top.scan_area - ingest.scan_area) / UTILIZATION
    lane_core_height = snap(solve_lane_height(lane_core_area, east_core_area, args.lanes), ROW_HEIGHT)
    lane_core_width = snap(lane_core_area / lane_core_height, SITE_WIDTH)
    lane_margin_x, lane_margin_y = margins(LANE_MARGIN)
    lane_width = lane_core_width + 2 * lane_margin_x
    lane_height = lane_core_height + 2 * lane_margin_y

    # Top: lanes stacked with channels, columns west and east
    die_margin_x, die_margin_y = margins(DIE_MARGIN)
    stack = args.lanes * lane_height + (args.lanes - 1) * LANE_CHANNEL
    core_height = snap(stack, ROW_HEIGHT)
    die_height = core_height + 2 * die_margin_y
    west = snap(max(WEST_COLUMN, ingest.scan_area / UTILIZATION / core_height), SITE_WIDTH)
    east = snap(east_core_area / core_height, SITE_WIDTH)

    # The east column takes what the 2:1 die leaves over
    die_width = snap(2 * die_height, SITE_WIDTH)
    east = max(east, die_width - 2 * die_margin_x - west - 2 * CHANNEL - lane_width)
    die_width = snap(west + east + 2 * CHANNEL + lane_width + 2 * die_margin_x, SITE_WIDTH)
    die_area = die_width * die_height

    values = [
        ('LANE_DIE_AREA',   f'0 0 {lane_width:.2f} {lane_height:.2f}'),
        ('LANE_CORE_AREA',  f'{lane_margin_x:.2f} {lane_margin_y:.2f} '
                            f'{lane_width - lane_margin_x:.2f} {lane_height - lane_margin_y:.2f}'),
        ('TOP_DIE_AREA',    f'0 0 {die_width:.2f} {die_height:.2f}'),
        ('TOP_CORE_AREA',   f'{die_margin_x:.2f} {die_margin_y:.2f} '
                            f'{die_width - die_margin_x:.2f} {die_height - die_margin_y:.2f}'),
        ('TOP_WEST_COLUMN', f'{west:.2f}'),
        ('TOP_EAST_COLUMN', f'{east:.2f}'),
        ('TOP_CHANNEL',     f'{CHANNEL:.2f}'),
        ('TOP_LANE_CHANNEL', f'{LANE_CHANNEL:.2f}'),
    ]
    print(f'lane   {lane_width:8.2f} x {lane_height:7.2f} um  '
          f'({lane.scan_area / 1e6:.3f} mm2 cells with scan, {lane.macro_area / 1e6:.3f} mm2 SRAM)')
    print(f'die    {die_width:8.2f} x {die_height:7.2f} um  = {die_area / 1e6:.3f} mm2  '
          f'(west column {west:.2f} um, east column {east:.2f} um, top cells {top.scan_area / 1e6:.3f} mm2)')
    if die_area >= DIE_LIMIT:
        print(f'outline: die of {die_area / 1e6:.3f} mm2 is not under 7 mm2', file=sys.stderr)
        return 1

    with open(args.output, 'w') as output:
        output.write('# Written by flow/outline.py from the synthesized netlists\n')
        for name, value in values:
            output.write(f'export {name:<16} = {value}\n')

    return 0


if __name__ == '__main__':
    sys.exit(main())
