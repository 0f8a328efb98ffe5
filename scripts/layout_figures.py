#!/usr/bin/env python3
# ---------------------------------------------------------------
# layout_figures.py : utilization, outline and pins of both levels
# ---------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from outline import CHANNEL

# ===============================================================
# Rules of the specification
# ===============================================================
UTILIZATION       = 62.0     # % of the core at the start
UTILIZATION_SLACK = 1.5      # points either way
DIE_LIMIT_MM2     = 7.0
ASPECT            = 2.0      # width over height of the die
ASPECT_SLACK      = 0.01     # share of the ratio

TOP_EDGES = [
    ('west',  r'hist_',                'hist_*'),
    ('east',  r'res_',                 'res_*'),
    ('north', r's_axil_|bist_',        's_axil_*, bist_*'),
    ('south', r'(clk|axil_clk|rst_n|axil_rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)',
              'clocks, resets, test'),
]

FILL = re.compile(r'sg13g2_(fill|decap)')
PLAIN_FLOP = re.compile(r'^sg13g2_dfrbp')


# ===============================================================
# LEF and DEF
# ===============================================================
def read_lef(paths):
    """Sizes of macros and sites in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] in ('MACRO', 'SITE'):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        raise ValueError(f'no macro sizes in {" ".join(paths)}')
    return sizes


def section(content, name, path):
    match = re.search(rf'^{name}\s+(\d+)\s*;(.*?)^END {name}', content, re.M | re.S)
    if not match:
        raise ValueError(f'{path}: no {name} section')
    return int(match.group(1)), match.group(2)


class Layout:
    def __init__(self, path, sizes):
        self.path = path
        with open(path) as text:
            content = text.read()
        if not re.search(r'^END DESIGN\s*$', content, re.M):
            raise ValueError(f'{path}: no END DESIGN, so the file is cut short')
        match = re.search(r'^DESIGN\s+(\S+)\s*;', content, re.M)
        if not match:
            raise ValueError(f'{path}: no DESIGN name')
        self.design = match.group(1)
        match = re.search(r'UNITS DISTANCE MICRONS (\d+)', content)
        if not match:
            raise ValueError(f'{path}: no UNITS')
        units = int(match.group(1))
        match = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', content)
        if not match:
            raise ValueError(f'{path}: no rectangular DIEAREA')
        self.die = tuple(int(value) / units for value in match.groups())

        rows = re.findall(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)',
                          content, re.M)
        if not rows:
            raise ValueError(f'{path}: no rows')
        boxes = []
        for site, x, y, across, up, step_x, step_y in rows:
            if site not in sizes:
                raise ValueError(f'{path}: site {site} is in no LEF')
            width, height = sizes[site]
            left, bottom = int(x) / units, int(y) / units
            right = left + (int(across) - 1) * int(step_x) / units + width
            top = bottom + (int(up) - 1) * int(step_y) / units + height
            boxes.append((left, bottom, right, top))
        self.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))

        count, text = section(content, 'COMPONENTS', path)
        self.components = []
        self.placed = {}
        for entry in text.split(';'):
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', entry)
            if not match:
                continue
            name, master = match.groups()
            if master not in sizes:
                raise ValueError(f'{path}: {name} is a {master}, which is in no LEF')
            name = name.replace('\\', '')
            self.components.append((name, master))
            place = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
            if place:
                self.placed[name] = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
        if len(self.components) != count:
            raise ValueError(f'{path}: {len(self.components)} components read of {count}')

        count, text = section(content, 'PINS', path)
        self.pins = {}
        entries = re.findall(r'^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?)(?=^\s*-\s|\Z)', text, re.M | re.S)
        for name, rest in entries:
            if re.search(r'\+\s+USE\s+(POWER|GROUND)', rest):
                continue
            place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', rest)
            self.pins[name.replace('\\', '')] = \
                (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        if len(entries) != count:
            raise ValueError(f'{path}: {len(entries)} pins read of {count}')

        self.regions = {}
        match = re.search(r'^REGIONS\s+\d+\s*;(.*?)^END REGIONS', content, re.M | re.S)
        for name, *box in re.findall(r'-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                     match.group(1) if match else ''):
            self.regions[name] = tuple(int(value) / units for value in box)
        self.groups = {}
        match = re.search(r'^GROUPS\s+\d+\s*;(.*?)^END GROUPS', content, re.M | re.S)
        for entry in (match.group(1).split(';') if match else []):
            words = entry.split()
            if len(words) >= 2 and words[0] == '-':
                end = words.index('+') if '+' in words else len(words)
                region = words[end + 2] if words[end + 1:end + 2] == ['REGION'] else None
                self.groups[words[1]] = (region, {word.replace('\\', '') for word in words[2:end]})

    def width(self):
        return self.die[2] - self.die[0]

    def height(self):
        return self.die[3] - self.die[1]

    def core_area(self):
        return (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])

    def areas(self, sizes, blocks):
        """Area of the block instances, of fill and decap, and of the other cells and SRAMs."""
        block = fill = cells = 0.0
        for _, master in self.components:
            area = sizes[master][0] * sizes[master][1]
            if master in blocks:
                block += area
            elif FILL.match(master):
                fill += area
            else:
                cells += area
        return block, fill, cells

    def edge_of(self, point):
        x, y = point
        left, bottom, right, top = self.die
        distances = {'west': x - left, 'east': right - x, 'south': y - bottom, 'north': top - y}
        return min(distances, key=distances.get)


def lane_edges(pins_script):
    """The lane's rule as its pin script sets it: hist_wr_* west, every other port east."""
    with open(pins_script) as text:
        content = text.read()
    wanted = [r'set west_pins \[get_ports hist_wr_\*\]',
              r'set_io_pin_constraint -pin_names \$west_pins -region left:\*',
              r'set_io_pin_constraint -pin_names \$east_pins -region right:\*']
    missing = [pattern for pattern in wanted if not re.search(pattern, content)]
    if missing:
        raise ValueError(f'{pins_script} no longer sets the lane pins as read here ({missing[0]})')
    return [('west', r'hist_wr_', 'hist_wr_*'), ('east', r'.', 'all others')]


# ===============================================================
# Figures
# ===============================================================
class Table:
    def __init__(self, output):
        self.output = output
        self.misses = 0

    def say(self, text=''):
        print(text)
        self.output.write(text + '\n')

    def row(self, level, name, value, limit, passed):
        verdict = '' if passed is None else ('pass' if passed else 'MISS')
        self.misses += passed is False
        self.say(f'{level:<12} {name:<38} {value:>22} {limit:>22} {verdict:>5}')


def utilization(table, level, start, final, sizes, blocks):
    for stage, layout in (('start', start), ('final', final)):
        block, fill, cells = layout.areas(sizes, blocks)
        core = layout.core_area() - block
        beside = ' beside the lanes' if block else ''
        if stage == 'start':
            share = 100.0 * cells / core
            if block:
                table.row(level, f'start, cells{beside}', f'{share:.1f}%',
                          f'at most {UTILIZATION + UTILIZATION_SLACK:.1f}%',
                          share <= UTILIZATION + UTILIZATION_SLACK)
            else:
                table.row(level, 'start, cells and SRAMs', f'{share:.1f}%',
                          f'{UTILIZATION:.0f} +- {UTILIZATION_SLACK}%',
                          abs(share - UTILIZATION) <= UTILIZATION_SLACK)
        else:
            table.row(level, f'final, without fill{beside}', f'{100.0 * cells / core:.1f}%', '', None)
            table.row(level, f'final, with fill{beside}', f'{100.0 * (cells + fill) / core:.1f}%', '', None)


def start_cells(layout, sizes, blocks, inside=None):
    """Start area of the cells and SRAMs, as the outline counts it.

    A flop that is not yet a scan flop counts as its scan twin with the
    tie cell of its reset pin.
    """
    area = 0.0
    for name, master in layout.components:
        if master in blocks or FILL.match(master) or (inside is not None and name not in inside):
            continue
        twin = master.replace('sg13g2_', 'sg13g2_s', 1)
        if PLAIN_FLOP.match(master) and twin in sizes:
            area += sizes[twin][0] * sizes[twin][1] + sizes['sg13g2_tiehi'][0] * sizes['sg13g2_tiehi'][1]
        else:
            area += sizes[master][0] * sizes[master][1]
    return area


def block_utilization(table, lane, top, sizes, blocks):
    """Cells and SRAMs of both levels over the top's core, and the strips that hold few cells."""
    left, bottom, right, upper = top.core
    core_height = upper - bottom
    lanes = []
    for name, master in top.components:
        if master in blocks:
            if name not in top.placed:
                raise ValueError(f'{top.path}: lane {name} is not placed')
            x, y, _ = top.placed[name]
            width, height = sizes[master]
            lanes.append((x, y, x + width, y + height))
    if not lanes:
        raise ValueError(f'{top.path}: no lane instance')
    lanes.sort(key=lambda box: box[1])

    lane_cells = start_cells(lane, sizes, blocks)
    top_cells = start_cells(top, sizes, blocks)
    core = top.core_area()
    lane_outlines = sum((box[2] - box[0]) * (box[3] - box[1]) for box in lanes)
    between = sum((min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, b[1] - a[3]) for a, b in zip(lanes, lanes[1:]))
    west_width = min(box[0] for box in lanes) - left
    east_width = right - max(box[2] for box in lanes)
    column = (west_width - CHANNEL) * core_height
    side_channels = 2 * CHANNEL * core_height

    # Cells of the groups whose region lies west of the lanes
    west_names = set()
    for region, members in top.groups.values():
        box = top.regions.get(region)
        if box and box[2] <= min(lane[0] for lane in lanes) + 1e-6:
            west_names |= members
    west_cells = start_cells(top, sizes, blocks, west_names)

    def share(part, whole):
        return f'{100.0 * part / whole:.1f}%'

    block = len(lanes) * lane_cells + top_cells
    table.row('block', f'start, {len(lanes)} lanes and top over the core', share(block, core), '', None)
    table.row('block', 'cells and SRAMs of the lanes', f'{len(lanes)} x {lane_cells:,.0f} um2', '', None)
    table.row('block', 'cells of the top', f'{top_cells:,.0f} um2', '', None)
    table.row('block', 'top core', f'{core:,.0f} um2', '', None)
    east = (east_width - CHANNEL) * core_height
    strips = [
        ('lane outlines',                                 lane_outlines),
        ('channels between the lanes',                    between),
        (f'ingest column, {west_width - CHANNEL:.2f} um', column),
        (f'channels beside the lanes, {CHANNEL:.2f} um',  side_channels),
        (f'east column, {east_width - CHANNEL:.2f} um',   east),
    ]
    for name, area in strips:
        table.row('block', name, f'{area:,.0f} um2, {share(area, core)}', '', None)
    table.row('block', 'ingest cells over the ingest column', share(west_cells, column), '', None)
    table.row('block', 'other top cells over the east column', share(top_cells - west_cells, east), '', None)


def outline(table, level, layout, limits):
    width, height = layout.width(), layout.height()
    area = width * height / 1e6
    table.row(level, 'die width x height', f'{width:.2f} x {height:.2f} um', '', None)
    table.row(level, 'core', f'{layout.core[2] - layout.core[0]:.2f} x {layout.core[3] - layout.core[1]:.2f} um',
              '', None)
    if limits:
        ratio = width / height
        table.row(level, 'aspect, width over height', f'{ratio:.4f}', f'{ASPECT:.0f} +- {100 * ASPECT_SLACK:.0f}%',
                  abs(ratio - ASPECT) <= ASPECT * ASPECT_SLACK)
        table.row(level, 'die area', f'{area:.3f} mm2', f'under {DIE_LIMIT_MM2:.0f} mm2', area < DIE_LIMIT_MM2)
    else:
        table.row(level, 'die area', f'{area:.3f} mm2', '', None)


def pin_edges(table, level, layout, edges):
    if not layout.pins:
        table.row(level, 'pins', '0', 'some', False)
        return
    placed = {}
    for name, point in sorted(layout.pins.items()):
        wanted = next((edge for edge, pattern, _ in edges if re.match(pattern, name)), None)
        actual = layout.edge_of(point) if point else 'unplaced'
        placed.setdefault(wanted, []).append((name, actual))
    for edge, _, ports in edges + [(None, None, 'a rule for each')]:
        pins = placed.get(edge, [])
        if edge is None and not pins:
            continue
        wrong = [(name, actual) for name, actual in pins if actual != edge]
        detail = f'{len(pins)} pins, {len(wrong)} off'
        table.row(level, f'pins {edge or "without rule"}', detail, ports, bool(pins) and not wrong)
        for name, actual in wrong[:5]:
            table.say(f'{"":<12}   {name} is on the {actual} edge')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lane-start', required=True, help='DEF of the lane at the floorplan')
    parser.add_argument('--lane-final', required=True, help='routed DEF of the lane')
    parser.add_argument('--top-start', help='DEF of the top at the floorplan, left out for the lane alone')
    parser.add_argument('--top-final', help='routed DEF of the top, left out for the lane alone')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF of the cells, SRAMs and the lane')
    parser.add_argument('--lane-pins', required=True, help='pin script of the lane')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    if (args.top_start is None) != (args.top_final is None):
        parser.error('--top-start and --top-final go together')
    levels = [('lane start', args.lane_start), ('lane final', args.lane_final)]
    if args.top_final:
        levels += [('top start', args.top_start), ('top final', args.top_final)]

    with open(args.report, 'w') as output:
        table = Table(output)
        try:
            sizes = read_lef(args.lef)
            edges = lane_edges(args.lane_pins)
            layouts = {name: Layout(path, sizes) for name, path in levels}
            lane = layouts['lane final'].design
            blocks = {lane} & sizes.keys()
            if args.top_final and not blocks:
                raise ValueError(f'no LEF gives the lane abstract ({lane})')
            top = layouts['top final'].design if args.top_final else None
        except (OSError, ValueError) as error:
            table.say(f'layout_figures: FAIL {error}')
            return 1

        for name, layout in layouts.items():
            table.say(f'{name:<11} {layout.path}')
        table.say()
        table.say(f'{"level":<12} {"figure":<38} {"value":>22} {"limit":>22} {"":>5}')
        utilization(table, lane, layouts['lane start'], layouts['lane final'], sizes, blocks)
        outline(table, lane, layouts['lane final'], limits=False)
        pin_edges(table, lane, layouts['lane final'], edges)
        if top:
            utilization(table, top, layouts['top start'], layouts['top final'], sizes, blocks)
            outline(table, top, layouts['top final'], limits=True)
            pin_edges(table, top, layouts['top final'], TOP_EDGES)
            try:
                block_utilization(table, layouts['lane start'], layouts['top start'], sizes, blocks)
            except (KeyError, ValueError) as error:
                table.say(f'layout_figures: FAIL {error}')
                return 1

        table.say()
        table.say(f"layout_figures: {'FAIL' if table.misses else 'PASS'} ({table.misses} missed)")
    return 1 if table.misses else 0


if __name__ == '__main__':
    sys.exit(main())
