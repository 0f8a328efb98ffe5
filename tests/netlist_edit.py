#!/usr/bin/env python3
# ---------------------------------------------------------------
# netlist_edit.py : one named edit on a routed netlist copy
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

INSTANCE   = re.compile(r'^ (\S+) (\\\S+ |[A-Za-z_][\w$]*) ?\(', re.M)
CONNECTION = re.compile(r'\.([\w$]+)\(\s*([^()]*?)\s*\)')
SPARE      = re.compile(r'^(spare_\d+_\d+)_(flop|nand2|nor2|inv|mux2|xor2|a21oi)_\d+$')
TIE_NET    = re.compile(r'^spare_\d+_\d+_tie(lo|hi)_\d+_\d+_net$')
DRIVE      = re.compile(r'^(.*)_(\d+)$')
NEW_NET    = 'eco_selftest_'

# Tied inputs and the output of each spare kind
SPARE_PINS = {
    'flop':  (('D', 'RESET_B'), 'Q'),
    'nand2': (('A', 'B'), 'Y'),
    'nor2':  (('A', 'B'), 'Y'),
    'inv':   (('A',), 'Y'),
    'mux2':  (('A0', 'A1', 'S'), 'X'),
    'xor2':  (('A', 'B'), 'X'),
    'a21oi': (('A1', 'A2', 'B1'), 'Y'),
}
SCAN_PINS = ('CLK', 'SCD', 'SCE')


class EditError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def net_text(net):
    return net + ' ' if net.startswith('\\') else net


# ===============================================================
# Netlist
# ===============================================================
class Cell:
    def __init__(self, name, master, pins, span):
        self.name = name
        self.master = master
        self.pins = pins
        self.span = span
        spare = SPARE.match(name)
        self.group, self.kind = spare.groups() if spare else (None, None)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            name = plain(match.group(2))
            end = self.text.index(';', match.end())
            pins = {pin: net for pin, net in CONNECTION.findall(self.text, match.end(), end)}
            if name in self.cells:
                raise EditError(f'instance {name} is given twice')
            self.cells[name] = Cell(name, match.group(1), pins, (match.start(), end))
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        if not self.cells:
            raise EditError(f'{path} holds no instances')
        self.masters = {cell.master for cell in self.cells.values()}
        self.moved = defaultdict(dict)
        self.resized = {}
        self.new_nets = []

    def sorted_cells(self, test):
        return sorted((cell for cell in self.cells.values() if test(cell)), key=lambda cell: natural(cell.name))

    # A spare is free while every input sits on its tie net and a gate's
    # output drives nothing. A flop's output stays in its scan chain, which
    # may pass hold buffers, so only its inputs tell.
    def is_free(self, cell):
        inputs, output = SPARE_PINS[cell.kind]
        if not all(TIE_NET.match(cell.pins.get(pin, '')) for pin in inputs):
            return False
        net = cell.pins.get(output)
        return cell.kind == 'flop' or net is None or self.loads[net] == [(cell.name, output)]

    def spares(self, used, flops):
        return self.sorted_cells(lambda cell: cell.kind and (cell.kind == 'flop') == flops
                                 and self.is_free(cell) != used)

    def new_net(self):
        name = f'{NEW_NET}{len(self.new_nets)}'
        if name in self.loads or re.search(r'\b%s\b' % name, self.text):
            raise EditError(f'net {name} exists already')
        self.new_nets.append(name)
        return name

    def move(self, cell, pin, net):
        self.moved[cell.name][pin] = net

    # Another drive strength of the same function, taken from the masters
    # that the netlist uses, so that no library is needed
    def other_drive(self, master):
        match = DRIVE.match(master)
        if not match:
            return None
        stem, drive = match.group(1), int(match.group(2))
        drives = sorted(int(DRIVE.match(other).group(2)) for other in self.masters
                        if DRIVE.match(other) and DRIVE.match(other).group(1) == stem)
        others = [other for other in drives if other > drive] or [other for other in drives if other < drive]
        return f'{stem}_{others[0]}' if others else None

    def write(self, path):
        first = min(cell.span[0] for cell in self.cells.values())
        pieces = [self.text[:first]] + [f' wire {net} ;\n' for net in self.new_nets]
        position = first
        edited = set(self.moved) | set(self.resized)
        for name in sorted(edited, key=lambda name: self.cells[name].span[0]):
            start, end = self.cells[name].span
            statement = self.text[start:end]
            if name in self.resized:
                statement = re.sub(r'^ \S+', lambda _: ' ' + self.resized[name], statement, count=1)
            for pin, net in self.moved[name].items():
                replacement = f'.{pin}({net_text(net)})'
                connection = re.compile(r'\.%s\([^()]*\)' % re.escape(pin))
                if connection.search(statement):
                    statement = connection.sub(lambda _: replacement, statement, count=1)
                else:
                    opening = statement.index('(')
                    statement = statement[:opening + 1] + replacement + ',\n    ' + statement[opening + 1:]
            pieces += [self.text[position:start], statement]
            position = end
        pieces.append(self.text[position:])
        with open(path, 'w') as output:
            output.write(''.join(pieces))


# ===============================================================
# Edits
# ===============================================================
def change_nets(netlist):
    """Nets on the data pins of the spares that the respin uses."""
    nets = set()
    for cell in netlist.spares(used=True, flops=False) + netlist.spares(used=True, flops=True):
        nets |= {net for pin, net in cell.pins.items() if pin not in SCAN_PINS and not TIE_NET.match(net)}
    return nets


def add_gates(netlist, args):
    """Free spare gates in a chain behind the output of a used one."""
    used = netlist.spares(used=True, flops=False)
    if not used:
        raise EditError('the respin uses no spare gate')
    driver = used[0]
    change = driver.pins[SPARE_PINS[driver.kind][1]]
    loads = sorted((load for load in netlist.loads[change] if load[0] != driver.name),
                   key=lambda load: natural(load[0]))
    if not loads:
        raise EditError(f'the change net {change} of {driver.name} drives nothing')
    print(f'netlist_edit: change net {plain(change)}, driven by {driver.name}')

    free = sorted(netlist.spares(used=False, flops=False),
                  key=lambda cell: (cell.group != driver.group, natural(cell.name)))
    if len(free) < args.count:
        raise EditError(f'{len(free)} free spare gates, {args.count} wanted')

    net = change
    for cell in free[:args.count]:
        inputs, output = SPARE_PINS[cell.kind]
        netlist.move(cell, inputs[0], net)
        for pin in inputs[1:]:
            netlist.move(cell, pin, change)
        net = netlist.new_net()
        netlist.move(cell, output, net)
        print(f'netlist_edit: wired {cell.name} ({cell.master}), {output} onto {net}')
    if args.count:
        load, pin = loads[0]
        netlist.move(netlist.cells[load], pin, net)
        print(f'netlist_edit: {load} {pin} moved from {plain(change)} to {net}')
    print(f'netlist_edit: {args.count} spare gates wired in')


def flop_pin(netlist, args):
    """A spare flop's clock or scan pin onto the net of another scan flop."""
    flops = netlist.spares(used=True, flops=True) or netlist.spares(used=False, flops=True)
    if not flops:
        raise EditError('no spare flops')
    flop = flops[0]
    state = 'free' if netlist.is_free(flop) else 'used by the respin'
    old = flop.pins.get(args.pin)
    if old is None:
        raise EditError(f'{flop.name} has no {args.pin} connection')
    scan_flops = netlist.sorted_cells(lambda cell: cell.master.startswith('sg13g2_sdf') and args.pin in cell.pins)
    others = [cell.pins[args.pin] for cell in scan_flops
              if cell.pins[args.pin] not in (old, flop.pins.get('Q'))]
    if not others:
        raise EditError(f'no other net on a scan flop {args.pin}')
    netlist.move(flop, args.pin, others[0])
    print(f'netlist_edit: chose {flop.name}, {state}, {args.pin} moved from {plain(old)} to {plain(others[0])}')


def resize(netlist, args):
    """A used spare gate, or a base cell on the change, at another drive."""
    if args.spare:
        candidates = netlist.spares(used=True, flops=False)
    else:
        nets = change_nets(netlist)
        base = netlist.sorted_cells(lambda cell: not cell.name.startswith('spare_'))
        candidates = [cell for cell in base if nets & set(cell.pins.values())] + base
    for cell in candidates:
        master = netlist.other_drive(cell.master)
        if master:
            netlist.resized[cell.name] = master
            print(f'netlist_edit: chose {cell.name}, {cell.master} resized to {master}')
            return
    raise EditError('no cell with another drive strength in the netlist')


EDITS = {
    'add-gates': add_gates,
    'flop-pin':  flop_pin,
    'resize':    resize,
}


def main():
    parser = argparse.ArgumentParser(description='one named edit on a routed netlist copy')
    parser.add_argument('edit', choices=EDITS)
    parser.add_argument('--input', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--count', type=int, default=1, help='add-gates: spare gates to wire in')
    parser.add_argument('--pin', choices=SCAN_PINS, default='SCD', help='flop-pin: the pin to move')
    parser.add_argument('--spare', action='store_true', help='resize: a spare gate, not a base cell')
    args = parser.parse_args()
    if args.count < 0:
        parser.error(f'--count {args.count} is negative')

    try:
        netlist = Netlist(args.input)
        EDITS[args.edit](netlist, args)
        netlist.write(args.output)
    except (EditError, OSError) as error:
        print(f'netlist_edit: FAIL, {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
