#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_views.py : hand-off views held to the routed block
# ---------------------------------------------------------------
import argparse
import re
import sys

SUPPLY = ('POWER', 'GROUND')


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, text):
        print(f'check_views: {"PASS" if passed else "FAIL"} {text}')
        if not passed:
            self.failed += 1


def listed(names, most=8):
    names = sorted(names)
    shown = ' '.join(names[:most])
    return shown + (f' and {len(names) - most} more' if len(names) > most else '')


# ===============================================================
# Routed block
# ===============================================================
def def_pins(path):
    """Pin names of the DEF, each with its USE."""
    with open(path) as text:
        head = []
        for line in text:
            head.append(line)
            if line.startswith('END PINS'):
                break
    match = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END PINS', ''.join(head), re.M | re.S)
    if not match:
        raise ValueError(f'{path}: no PINS section')
    pins = {}
    for pin in re.finditer(r'-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);', match.group(2), re.S):
        use = re.search(r'\+\s+USE\s+(\S+)', pin.group(2))
        pins[pin.group(1)] = use.group(1) if use else 'SIGNAL'
    if len(pins) != int(match.group(1)):
        raise ValueError(f'{path}: PINS says {match.group(1)} pins, {len(pins)} were read')
    return pins


# ===============================================================
# Abstract
# ===============================================================
def lef_pins(path, top):
    """Pins of the macro: direction, use and the antenna keywords found."""
    with open(path) as text:
        lines = text.read().splitlines()
    pins = {}
    in_macro = False
    pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif words[0] == 'PIN' and pin is None:
            pin = words[1]
            pins[pin] = {'direction': None, 'use': 'SIGNAL', 'antenna': set()}
        elif pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == 'DIRECTION':
            pins[pin]['direction'] = words[1]
        elif pin and words[0] == 'USE':
            pins[pin]['use'] = words[1]
        elif pin and words[0].startswith('ANTENNA'):
            pins[pin]['antenna'].add(words[0])
    if not pins:
        raise ValueError(f'{path}: no pins of macro {top}')
    return pins


def unloaded_inputs(path, names):
    """Of the named pins, those whose net in the DEF reaches nothing else."""
    with open(path) as text:
        content = text.read()
    match = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', content, re.M | re.S)
    if not match:
        raise ValueError(f'{path}: no NETS section')
    unloaded = set()
    for name in names:
        net = re.search(r'^\s*-\s+' + re.escape(name) + r'((?:\s*\([^)]*\))*)', match.group(1), re.M)
        if not net:
            raise ValueError(f'{path}: no net {name}')
        if re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', net.group(1)) == [('PIN', name)]:
            unloaded.add(name)
    return unloaded


def check_lef(report, path, top, expected, def_path):
    pins = lef_pins(path, top)
    missing = set(expected) - set(pins)
    extra = set(pins) - set(expected)
    report.result(not missing and not extra,
                  f'{path}: {len(pins)} pins against {len(expected)} of the DEF'
                  + (f', missing {listed(missing)}' if missing else '')
                  + (f', not in the DEF {listed(extra)}' if extra else ''))

    # Inputs need the gate area behind them and outputs the diffusion
    # area that drives them
    needs = {'INPUT': 'ANTENNAGATEAREA', 'OUTPUT': 'ANTENNADIFFAREA', 'INOUT': 'ANTENNAGATEAREA'}
    lacking = []
    for name, pin in pins.items():
        if pin['use'] in SUPPLY:
            continue
        keyword = needs.get(pin['direction'])
        if keyword is None or keyword not in pin['antenna']:
            lacking.append(name)

    # An input that the routed netlist leaves unread has no gate behind it,
    # so no gate area is due
    unread = unloaded_inputs(def_path, [name for name in lacking if pins[name]['direction'] == 'INPUT'])
    lacking = [name for name in lacking if name not in unread]
    signals = sum(1 for pin in pins.values() if pin['use'] not in SUPPLY)
    report.result(not lacking, f'{path}: antenna data on {signals - len(lacking) - len(unread)} of {signals} signal pins'
                  + (f', {len(unread)} unread inputs without gate ({listed(unread)})' if unread else '')
                  + (f', none on {listed(lacking)}' if lacking else ''))


# ===============================================================
# Timing views
# ===============================================================
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}')


def lib_ports(path, top):
    """Port bits of the cell, with buses expanded by their types."""
    with open(path) as text:
        content = text.read()
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', content, re.S):
        start = re.search(r'bit_from\s*:\s*(\d+)', match.group(2))
        end = re.search(r'bit_to\s*:\s*(\d+)', match.group(2))
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))

    ports = set()
    supplies = set()
    stack = []
    cells = 0
    for match in GROUP.finditer(content):
        if match.group(0) == '}':
            if stack:
                stack.pop()
            continue
        kind, name = match.group(1), match.group(2)
        stack.append((kind, name))
        if kind == 'cell' and len(stack) == 2 and name == top:
            cells += 1
        if len(stack) != 3 or stack[1] != ('cell', top):
            continue
        if kind == 'pin':
            ports.add(name)
        elif kind == 'pg_pin':
            supplies.add(name)
        elif kind == 'bus':
            found = re.match(r'[^{}]*?bus_type\s*:\s*"?(\w+)"?\s*;', content[match.end():])
            if not found or found.group(1) not in types:
                raise ValueError(f'{path}: bus {name} has no known bus_type')
            start, end = types[found.group(1)]
            step = 1 if end >= start else -1
            ports.update(f'{name}[{bit}]' for bit in range(start, end + step, step))
    if stack:
        raise ValueError(f'{path}: braces do not close')
    if cells != 1:
        raise ValueError(f'{path}: {cells} cells named {top}')
    return ports, supplies


def check_lib(report, path, top, signals, supplies):
    ports, pg_pins = lib_ports(path, top)
    missing = set(signals) - ports
    extra = ports - set(signals)
    report.result(not missing and not extra,
                  f'{path}: {len(ports)} ports against {len(signals)} signal pins of the DEF'
                  + (f', missing {listed(missing)}' if missing else '')
                  + (f', not in the DEF {listed(extra)}' if extra else ''))
    report.result(pg_pins == set(supplies), f'{path}: supply pins {listed(pg_pins) or "none"}')


# ===============================================================
# GDS
# ===============================================================
def empty_cells(layout):
    return {cell.name for cell in layout.each_cell() if cell.bbox().empty()}


def same_geometry(layout, cell, source_path):
    """Layers on which the cell, flattened, differs from its own file."""
    import klayout.db as db

    source = db.Layout()
    source.read(source_path)
    if not source.has_cell(cell):
        return [f'no cell {cell} in {source_path}']
    layers = {(info.layer, info.datatype) for info in layout.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in source.layer_infos()}

    # Hierarchical regions keep the lane's comparison to about a minute
    store = db.DeepShapeStore()
    store.threads = 2
    differing = []
    for layer, datatype in sorted(layers):
        regions = []
        for side in (layout, source):
            index = side.find_layer(layer, datatype)
            shapes = side.cell(cell).begin_shapes_rec(index) if index is not None else None
            regions.append(db.Region(shapes, store) if shapes is not None else db.Region())
        if not (regions[0] ^ regions[1]).is_empty():
            differing.append(f'{layer}/{datatype}')
    return differing


def check_gds(report, path, top, kit_paths, sources):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    report.result(tops == [top], f'{path}: top cells {" ".join(tops)}')
    if not layout.has_cell(top):
        return

    # Every cell below the top, and each placed cell without shapes in its
    # own hierarchy. The kit's SRAM layouts hold a few empty cells of
    # their own, which are named and passed only where the kit's file
    # has them empty too.
    root = layout.cell(top)
    below = {layout.cell(index).name for index in root.called_cells()}
    ghosts = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    empty = empty_cells(layout) & below

    kit_empty = set()
    for kit_path in kit_paths:
        kit = db.Layout()
        kit.read(kit_path)
        kit_empty |= empty_cells(kit)

    report.result(not ghosts, f'{path}: {len(below)} cells below {top}, {len(ghosts)} without a definition'
                  + (f' ({listed(ghosts)})' if ghosts else ''))
    faults = empty - kit_empty
    report.result(not faults, f'{path}: {len(faults)} placed cells without shapes'
                  + (f' ({listed(faults)})' if faults else '')
                  + (f', and {len(empty & kit_empty)} empty in the kit\'s own SRAM layout as well'
                     f' ({listed(empty & kit_empty)})' if empty & kit_empty else ''))

    # The kit's SRAM files share cell names whose content differs, so each
    # merged macro is compared, flattened, with its own file
    for cell, source_path in sources:
        if not layout.has_cell(cell):
            report.result(False, f'{path}: no cell {cell} to compare with {source_path}')
            continue
        differing = same_geometry(layout, cell, source_path)
        report.result(not differing, f'{path}: {cell} against {source_path}'
                      + (f', differs on {listed(differing)}' if differing else ', same geometry'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef')
    parser.add_argument('--lib', nargs='*', default=[])
    parser.add_argument('--gds')
    parser.add_argument('--kit-gds', nargs='*', default=[])
    parser.add_argument('--source', nargs='*', default=[], help='CELL=GDS of a merged macro')
    args = parser.parse_args()

    report = Report()
    try:
        pins = def_pins(args.def_path)
        signals = [name for name, use in pins.items() if use not in SUPPLY]
        supplies = [name for name, use in pins.items() if use in SUPPLY]
        if args.lef:
            check_lef(report, args.lef, args.top, pins, args.def_path)
        for path in args.lib:
            check_lib(report, path, args.top, signals, supplies)
        if args.gds:
            sources = [entry.split('=', 1) for entry in args.source]
            check_gds(report, args.gds, args.top, args.kit_gds, sources)
    except (OSError, ValueError) as error:
        report.result(False, str(error))

    if report.failed:
        sys.exit(f'check_views: FAIL, {report.failed} checks failed')
    print('check_views: PASS')


if __name__ == '__main__':
    main()
