#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py : placed layout held to the floorplan rules
# ---------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from netlist import Netlist, read_liberty  # noqa: E402

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')

# ===============================================================
# Rules of the specification
# ===============================================================
UTILIZATION       = 62.0    # % of the core at the start, cells with scan and SRAMs
UTILIZATION_SLACK = 1.5     # % either way
SRAM_EAST_LEAST   = 120.0   # um from a lane SRAM to the lane's east edge
DIE_LIMIT         = 7.0e6   # um2
SIGNAL_LAYERS     = ('Metal2', 'Metal3', 'Metal4', 'Metal5')
CHAINS            = {'lane': {'clk': 4}, 'top': {'clk': 4, 'axil_clk': 1}}

LANE_ORDER = ['u_response', 'u_curve_0', 'u_hist_0']
TOP_EDGES = [
    ('west',  r'hist_'),
    ('east',  r'res_'),
    ('north', r's_axil_|bist_'),
    ('south', r'clk$|axil_clk$|rst_n$|axil_rst_n$|scan_en$|test_mode$|scan_in|scan_out'),
]
LANE_EDGES = [
    ('west', r'hist_wr_'),
    ('east', r'.'),
]


# ===============================================================
# LEF and DEF
# ===============================================================
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.read(path)

    def read(self, path):
        with open(path) as text:
            content = text.read()
        match = re.search(r'UNITS DISTANCE MICRONS (\d+)', content)
        if match:
            self.units = int(match.group(1))
        match = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', content)
        if not match:
            raise ValueError(f'{path}: no DIEAREA')
        self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)',
                                 content, re.M):
            self.rows.append((match.group(1), int(match.group(2)) / self.units, int(match.group(3)) / self.units,
                              int(match.group(4)), int(match.group(6)) / self.units))
        self.read_components(self.section(content, 'COMPONENTS'))
        self.read_pins(self.section(content, 'PINS'))
        self.read_nets(self.section(content, 'NETS'))
        self.read_special_nets(self.section(content, 'SPECIALNETS'))

    @staticmethod
    def section(content, name):
        match = re.search(rf'^{name}\s+\d+\s*;(.*?)^END {name}', content, re.M | re.S)
        return match.group(1) if match else ''

    def read_components(self, text):
        for entry in text.split(';'):
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
            status, x, y, orientation = (place.group(1), int(place.group(2)) / self.units,
                                         int(place.group(3)) / self.units, place.group(4)) if place \
                else ('UNPLACED', 0.0, 0.0, 'N')
            self.components[unescape(name)] = dict(master=master, status=status, x=x, y=y,
                                                   orientation=orientation)

    def read_pins(self, text):
        for entry in text.split(';\n'):
            match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            name, _, rest = match.groups()
            if re.search(r'\+\s+USE\s+(POWER|GROUND)', rest):
                continue
            layer = re.search(r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', rest)
            place = re.search(r'\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
            self.pins[unescape(name)] = dict(layer=layer.group(1) if layer else None,
                                             x=int(place.group(2)) / self.units if place else None,
                                             y=int(place.group(3)) / self.units if place else None)

    def read_nets(self, text):
        for entry in text.split(';'):
            match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            connections = [(unescape(instance), pin)
                           for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', rest)]
            layers = set(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', rest))
            self.nets[unescape(name)] = dict(connections=connections, layers=layers)


    def read_special_nets(self, text):
        """Straight stripes of each supply net as (layer, left, bottom, right, top) in um."""
        self.stripes = {}
        for entry in text.split(';'):
            match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            stripes = self.stripes.setdefault(name, [])
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r'(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?'
                    r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', rest):
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == '*' else int(x2)
                y2 = y1 if y2 == '*' else int(y2)
                half = int(width) / 2
                box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                       max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
                stripes.append((layer,) + tuple(value / self.units for value in box))


def unescape(name):
    return name.replace('\\', '')


# ===============================================================
# Checks
# ===============================================================
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failures += not passed


def flow_setting(config, name):
    """The last value a level's settings give, through the settings they include."""
    value = None
    with open(config) as text:
        for line in text:
            included = re.match(r'^include\s+\$\(PROJECT_ROOT\)/(\S+)\s*$', line)
            assigned = re.match(rf'^export\s+{name}\s*=\s*(.*)$', line)
            if included:
                value = flow_setting(os.path.join(PROJECT, included.group(1)), name) or value
            elif assigned:
                value = assigned.group(1).strip()
    return value


def core_box(layout):
    if not layout.rows:
        raise ValueError('the DEF has no rows')
    left = min(row[1] for row in layout.rows)
    bottom = min(row[2] for row in layout.rows)
    right = max(row[1] + row[3] * row[4] for row in layout.rows)
    top = max(row[2] for row in layout.rows) + 3.78
    return left, bottom, right, top


def box_of(component, sizes):
    width, height = sizes[component['master']]
    if component['orientation'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return component['x'], component['y'], component['x'] + width, component['y'] + height


def check_utilization(report, level, top, layout, sizes, synthesized, libraries, core):
    """Cells with scan over the core, the lane's SRAMs as cells and the top's lanes as holes."""
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    library = read_liberty(libraries)
    totals = Netlist(synthesized, library).totals(level)
    macros = [component for component in layout.components.values()
              if component['master'] not in library or library[component['master']].macro]
    macro_area = sum(sizes[component['master']][0] * sizes[component['master']][1] for component in macros)
    if top:
        start = 100.0 * totals.scan_area / (core_area - macro_area)
        passed = start <= UTILIZATION + UTILIZATION_SLACK
        detail = f'{start:.1f}% at the start (own cells with scan over the core beside the lanes), ' \
                 f'at most {UTILIZATION:.0f}%'
    else:
        start = 100.0 * (totals.scan_area + macro_area) / core_area
        passed = abs(start - UTILIZATION) <= UTILIZATION_SLACK
        detail = f'{start:.1f}% at the start (cells with scan and SRAMs over the core), {UTILIZATION:.0f}% wanted'
    report.check(passed, 'utilization', detail)

    placed = sum(sizes[component['master']][0] * sizes[component['master']][1]
                 for component in layout.components.values()
                 if not component['master'].startswith('sg13g2_fill') and component not in macros)
    free_area = core_area - macro_area if top else core_area
    with_macros = 0 if top else macro_area
    print(f'      {"":<22} {100.0 * (placed + with_macros) / free_area:.1f}% as placed')


def check_placed(report, layout):
    unplaced = [name for name, component in layout.components.items() if component['status'] == 'UNPLACED']
    report.check(not unplaced, 'placed', f'{len(unplaced)} instances unplaced'
                 + (f', such as {unplaced[0]}' if unplaced else ''))


def check_keepouts(report, layout, sizes, macros, keepout_x, keepout_y):
    offenders = []
    for name, component in layout.components.items():
        if name in macros or component['status'] == 'UNPLACED':
            continue
        left, bottom, right, top = box_of(component, sizes)
        for macro_name, macro in macros.items():
            m_left, m_bottom, m_right, m_top = macro
            if (left < m_right + keepout_x - 1e-3 and right > m_left - keepout_x + 1e-3
                    and bottom < m_top + keepout_y - 1e-3 and top > m_bottom - keepout_y + 1e-3):
                offenders.append((name, macro_name))
                break
    report.check(not offenders, 'keep-outs',
                 f'{len(offenders)} cells within {keepout_x} um across or {keepout_y} um up of a macro'
                 + (f', such as {offenders[0][0]} at {offenders[0][1]}' if offenders else ''))


def check_pin_sides(report, layout, edges):
    die_left, die_bottom, die_right, die_top = layout.die
    wrong = []
    for name, pin in layout.pins.items():
        if pin['x'] is None:
            wrong.append((name, 'unplaced'))
            continue
        distances = {'west': pin['x'] - die_left, 'east': die_right - pin['x'],
                     'south': pin['y'] - die_bottom, 'north': die_top - pin['y']}
        side = min(distances, key=distances.get)
        wanted = next(edge for edge, pattern in edges if re.match(pattern, name))
        if side != wanted:
            wrong.append((name, f'{side}, not {wanted}'))
    report.check(not wrong and layout.pins, 'pin sides',
                 f'{len(layout.pins)} pins, {len(wrong)} on a wrong edge'
                 + (f', such as {wrong[0][0]} ({wrong[0][1]})' if wrong else ''))


def check_layers(report, layout, config):
    low, high = flow_setting(config, 'MIN_ROUTING_LAYER'), flow_setting(config, 'MAX_ROUTING_LAYER')
    report.check((low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]), 'routing layers',
                 f'flow routes signals on {low} to {high}')
    pins = {pin['layer'] for pin in layout.pins.values()}
    wires = set()
    for net in layout.nets.values():
        wires |= net['layers']
    outside = sorted(layer for layer in (pins | wires) - set(SIGNAL_LAYERS) if layer)
    report.check(not outside, 'signal layers', f'pins and wires on {", ".join(sorted(l for l in pins | wires if l))}')


def check_lane_macros(report, layout, sizes, core):
    srams = {name.split('/')[0]: (component, box_of(component, sizes))
             for name, component in layout.components.items() if component['master'].startswith('RM_IHPSG13')}
    report.check(len(srams) == 6, 'SRAM count', f'{len(srams)} SRAMs')
    core_left, core_bottom, core_right, core_top = core
    for name, (component, box) in sorted(srams.items()):
        north = abs(box[3] - core_top) < 0.01 and component['orientation'] == 'N'
        south = abs(box[1] - core_bottom) < 0.01 and component['orientation'] == 'FS'
        report.check(north or south, f'{name} edge',
                     f"{component['orientation']} at y {box[1]:.2f}..{box[3]:.2f}, "
                     f"core {core_bottom:.2f}..{core_top:.2f}")
        east = layout.die[2] - box[2]
        report.check(east >= SRAM_EAST_LEAST, f'{name} east', f'{east:.1f} um from the east edge')
    centres = {name: (box[0] + box[2]) / 2 for name, (_, box) in srams.items()}
    order = [centres.get(name) for name in LANE_ORDER]
    report.check(None not in order and order == sorted(order), 'SRAM order',
                 'response, curve buffers, histogram slots from west to east')
    facing = 'u_curve_0' in srams and 'u_curve_1' in srams and \
        abs(srams['u_curve_0'][1][0] - srams['u_curve_1'][1][0]) < 0.01 and \
        {srams['u_curve_0'][0]['orientation'], srams['u_curve_1'][0]['orientation']} == {'N', 'FS'}
    report.check(facing, 'curve buffers', 'face each other across the centre channel')


def check_top_macros(report, layout, sizes, lane_name):
    lanes = sorted(((int(re.search(r'(\d+)', name).group(1)), box_of(component, sizes), component)
                    for name, component in layout.components.items() if component['master'] == lane_name),
                   key=lambda entry: entry[0])
    report.check(bool(lanes), 'lanes', f'{len(lanes)} lanes')
    stacked = all(lanes[i][1][1] >= lanes[i + 1][1][3] for i in range(len(lanes) - 1))
    aligned = len({round(lane[1][0], 2) for lane in lanes}) == 1
    upright = all(lane[2]['orientation'] == 'N' for lane in lanes)
    report.check(stacked and aligned and upright, 'lane stack',
                 'lane 0 north, lanes stacked south with one west edge, all R0')
    die_left, die_bottom, die_right, die_top = layout.die
    width, height = die_right - die_left, die_top - die_bottom
    report.check(abs(width / height - 2.0) < 0.01, 'die shape', f'{width:.2f} x {height:.2f} um')
    report.check(width * height < DIE_LIMIT, 'die area', f'{width * height / 1e6:.3f} mm2')


def read_supply_pins(path, layer):
    """Full-height supply pin shapes of the lane abstract: [(net, left, bottom, right, top)]."""
    pins, net, height, current = [], None, None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ['SIZE']:
                height = float(words[3])
            elif words[:1] == ['PIN']:
                net = words[1] if words[1] in ('VDD', 'VSS') else None
            elif words[:1] == ['LAYER']:
                current = words[1]
            elif words[:1] == ['RECT'] and net and current == layer:
                left, bottom, right, top = map(float, words[1:5])
                if abs(top - bottom - height) < 1e-3:
                    pins.append((net, left, bottom, right, top))
    return pins


def check_lane_supplies(report, layout, lane_lef, lane_name):
    """Every TopMetal1 supply pin of every lane lies under a top strap of its net."""
    pins = read_supply_pins(lane_lef, 'TopMetal1')
    lanes = [component for component in layout.components.values() if component['master'] == lane_name]
    bare = []
    for lane in lanes:
        for net, left, bottom, right, top in pins:
            box = (lane['x'] + left, lane['y'] + bottom, lane['x'] + right, lane['y'] + top)
            covered = any(layer == 'TopMetal1' and s_left <= box[0] + 1e-3 and s_right >= box[2] - 1e-3
                          and s_bottom <= box[1] + 1e-3 and s_top >= box[3] - 1e-3
                          for layer, s_left, s_bottom, s_right, s_top in layout.stripes.get(net, []))
            if not covered:
                bare.append(f'{net} at x {box[0]:.2f}')
    report.check(pins and lanes and not bare, 'lane supply pins',
                 f'{len(pins) * len(lanes)} TopMetal1 pins, {len(bare)} not under a top strap'
                 + (f', such as {bare[0]}' if bare else ''))


def check_chains(report, role, layout):
    flops = {name for name, component in layout.components.items() if component['master'].startswith('sg13g2_sdf')}
    plain = [name for name, component in layout.components.items()
             if re.match(r'sg13g2_dfrbp', component['master'])]
    report.check(not plain and flops, 'scan flops', f'{len(flops)} scan flip-flops, {len(plain)} plain ones')

    # Each scan input is driven by the previous flop's output or a scan_in port
    driver_of = {}
    for net_name, net in layout.nets.items():
        sources = [(instance, pin) for instance, pin in net['connections']
                   if (instance == 'PIN' and pin.startswith('scan_in')) or (instance in flops and pin in ('Q', 'Q_N'))]
        for instance, pin in net['connections']:
            if instance in flops and pin == 'SCD':
                driver_of[instance] = sources[0] if len(sources) == 1 else None
    unstitched = [name for name in flops if driver_of.get(name) in (None, (name, 'Q'), (name, 'Q_N'))]
    if unstitched:
        report.check(False, 'scan chains', f'{len(unstitched)} flops not in a chain, such as {sorted(unstitched)[0]}')
        return
    heads = sorted(name for name, source in driver_of.items() if source[0] == 'PIN')
    wanted = sum(CHAINS[role].values())
    report.check(len(heads) == wanted, 'scan chains', f'{len(heads)} chains, {wanted} wanted')


# ===============================================================
# Levels
# ===============================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, help='the top, or the lane, whose name is the top\'s with _lane')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--flow', required=True, help='build folder of the flow')
    parser.add_argument('--chains', action='store_true', help='also require stitched scan chains')
    args = parser.parse_args()

    role = 'lane' if args.level.endswith('_lane') else 'top'
    lane_name = args.level if role == 'lane' else f'{args.level}_lane'
    config = os.path.join(PROJECT, 'flow', args.level, 'config.mk')
    synthesized = os.path.join(args.flow, args.level, 'synth', f'{args.level}.v')
    libraries = [os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')] + \
        sorted(glob.glob(os.path.join(KIT, 'sg13g2_sram', 'lib', 'RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib')))
    lane_lef = os.path.join(args.flow, lane_name, 'views', f'{lane_name}.lef')
    lefs = [os.path.join(KIT, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')] + \
        sorted(glob.glob(os.path.join(KIT, 'sg13g2_sram', 'lef', 'RM_IHPSG13_1P_256x*_c2_bm_bist.lef'))) + \
        glob.glob(lane_lef)

    print(f'{args.level}: {args.def_file}')
    report = Report()
    try:
        layout = Def(args.def_file)
        sizes = read_lef_sizes(lefs)
        missing = {component['master'] for component in layout.components.values()} - set(sizes)
        if missing:
            raise ValueError(f'no LEF size for {", ".join(sorted(missing))}')
        keepout_x, keepout_y = flow_setting(config, 'MACRO_KEEPOUT_X'), flow_setting(config, 'MACRO_KEEPOUT_Y')
        if keepout_x is None or keepout_y is None:
            raise ValueError(f'{config} sets no MACRO_KEEPOUT_X or MACRO_KEEPOUT_Y')
        core = core_box(layout)
        macros = {name: box_of(component, sizes) for name, component in layout.components.items()
                  if component['master'].startswith('RM_IHPSG13') or component['master'] == lane_name}

        check_placed(report, layout)
        check_utilization(report, args.level, role == 'top', layout, sizes, synthesized, libraries, core)
        check_keepouts(report, layout, sizes, macros, float(keepout_x), float(keepout_y))
        check_pin_sides(report, layout, LANE_EDGES if role == 'lane' else TOP_EDGES)
        check_layers(report, layout, config)
        if role == 'lane':
            check_lane_macros(report, layout, sizes, core)
        else:
            check_top_macros(report, layout, sizes, lane_name)
            check_lane_supplies(report, layout, lane_lef, lane_name)
        if args.chains:
            check_chains(report, role, layout)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        report.check(False, 'readable', str(error))

    print(f"{args.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
