#!/usr/bin/env python3
# ---------------------------------------------------------------
# count_eco_gates.py : spare cells used by a metal-only change
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

SPARE_KINDS = {
    'flop':  'sg13g2_sdfrbpq_1',
    'nand2': 'sg13g2_nand2_1',
    'nor2':  'sg13g2_nor2_1',
    'inv':   'sg13g2_inv_1',
    'mux2':  'sg13g2_mux2_1',
    'xor2':  'sg13g2_xor2_1',
    'a21oi': 'sg13g2_a21oi_1',
}
SPARE_TIES = {'tielo': 'sg13g2_tielo', 'tiehi': 'sg13g2_tiehi'}
SPARE_NAME = re.compile(r'^spare_\d+_\d+_(%s)_\d+$' % '|'.join(SPARE_KINDS))
TIE_NAME   = re.compile(r'^spare_\d+_\d+_(tielo|tiehi)_\d+_\d+$')
FLOP_KEPT  = ('CLK', 'SCD', 'SCE')

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")


class Failure(Exception):
    pass


# ===============================================================
# Netlist
# ===============================================================
def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def statements(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == ';':
            yield statement
            statement = []
        elif token == 'endmodule' and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise Failure(f'{path}: the netlist ends inside a statement ({" ".join(statement[:6])})')


def plain(name):
    return name[1:] if name.startswith('\\') else name


def expression(tokens, position, path):
    """Bits of one connection as a tuple of net names, and the position after it."""
    bits = []
    depth = 0
    current = None
    while position < len(tokens):
        token = tokens[position]
        if token == '(':
            raise Failure(f'{path}: nested parenthesis in a connection')
        if token == ')' and depth == 0:
            break
        if token == '{':
            depth += 1
        elif token == '}':
            depth -= 1
        elif token == ',':
            if depth == 0:
                raise Failure(f'{path}: comma outside a concatenation')
        elif token == '[':
            close = tokens.index(']', position)
            if current is None:
                raise Failure(f'{path}: select without a net')
            bits[-1] = bits[-1] + '[' + ''.join(tokens[position + 1:close]) + ']'
            position = close
        else:
            current = plain(token)
            bits.append(current)
        position += 1
    return tuple(bits), position


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.assigns = set()
        module = None
        for statement in statements(path):
            head = statement[0] if statement else ''
            if head == 'module':
                if module is not None:
                    raise Failure(f'{path}: module {statement[1]} inside {module}')
                if self.cells:
                    raise Failure(f'{path}: more than one module, so the netlist is not flat')
                module = plain(statement[1])
            elif head == 'endmodule':
                module = None
            elif module is None:
                raise Failure(f'{path}: statement outside a module ({" ".join(statement[:6])})')
            elif head in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                continue
            elif head == 'assign':
                if '=' not in statement:
                    raise Failure(f'{path}: unreadable assign ({" ".join(statement[:6])})')
                self.assigns.add(' '.join(plain(token) for token in statement[1:]))
            else:
                self.instance(statement)
        if module is not None:
            raise Failure(f'{path}: module {module} has no endmodule')
        if not self.cells:
            raise Failure(f'{path}: no cell instances')
        self.loads = defaultdict(set)
        for name, (_, pins) in self.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads[bit].add((name, pin))

    def instance(self, tokens):
        if len(tokens) < 4 or tokens[2] != '(' or tokens[-1] != ')':
            raise Failure(f'{self.path}: unreadable statement ({" ".join(tokens[:6])})')
        master, name = plain(tokens[0]), plain(tokens[1])
        if name in self.cells:
            raise Failure(f'{self.path}: instance {name} is given twice')
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ',':
                position += 1
                continue
            if tokens[position] != '.' or tokens[position + 2] != '(':
                raise Failure(f'{self.path}: {name} has a connection that is not by name')
            pin = plain(tokens[position + 1])
            bits, position = expression(tokens, position + 3, self.path)
            if tokens[position] != ')':
                raise Failure(f'{self.path}: {name}.{pin} is not closed')
            pins[pin] = bits
            position += 1
        self.cells[name] = (master, pins)


# ===============================================================
# Comparison
# ===============================================================
def changed_pins(base_pins, respin_pins):
    return sorted(pin for pin in set(base_pins) | set(respin_pins)
                  if base_pins.get(pin, ()) != respin_pins.get(pin, ()))


def compare(base, respin, args):
    failures = []
    used = defaultdict(list)
    rewired = []

    for name in sorted(set(base.cells) - set(respin.cells)):
        failures.append(f'{name} ({base.cells[name][0]}) is removed')
    for name in sorted(set(respin.cells) - set(base.cells)):
        failures.append(f'{name} ({respin.cells[name][0]}) is added')

    spares = 0
    for name in sorted(set(base.cells) & set(respin.cells)):
        base_master, base_pins = base.cells[name]
        respin_master, respin_pins = respin.cells[name]
        spare = SPARE_NAME.match(name)
        tie = TIE_NAME.match(name)
        if spare and base_master != SPARE_KINDS[spare.group(1)]:
            failures.append(f'spare {name} is a {base_master} in the base, not a {SPARE_KINDS[spare.group(1)]}')
        if tie and base_master != SPARE_TIES[tie.group(1)]:
            failures.append(f'spare tie {name} is a {base_master} in the base')
        if base_master != respin_master:
            kind = 'spare' if spare or tie else 'cell'
            failures.append(f'{kind} {name} changed its master from {base_master} to {respin_master}')
            continue
        spares += bool(spare)
        pins = changed_pins(base_pins, respin_pins)
        if not pins:
            continue
        if spare:
            used[spare.group(1)].append((name, pins))
        else:
            rewired.append((name, base_master, pins))
    if not spares:
        failures.append('the base holds no spare cells')

    # Spare flops keep their clock, scan enable and scan data, and their
    # output still reaches the next flop of the chain
    for name, pins in used.get('flop', []):
        _, base_pins = base.cells[name]
        _, respin_pins = respin.cells[name]
        for pin in FLOP_KEPT:
            if base_pins.get(pin) != respin_pins.get(pin):
                failures.append(f'spare flop {name}: {pin} moved from {base_pins.get(pin)} to {respin_pins.get(pin)}')
        base_q = base_pins.get('Q', ())
        if respin_pins.get('Q', ()) != base_q:
            failures.append(f'spare flop {name}: Q moved from {base_q} to {respin_pins.get("Q", ())}')
        for bit in base_q:
            for load, pin in sorted(base.loads[bit]):
                if pin == 'SCD' and (load, pin) not in respin.loads.get(bit, set()):
                    failures.append(f'spare flop {name}: Q no longer reaches {load}.SCD, '
                                    f'the next flop of its chain')

    gates = sum(len(cells) for kind, cells in used.items() if kind != 'flop')
    flops = len(used.get('flop', []))
    total = gates * args.copies
    if total > args.max_gates:
        failures.append(f'{gates} gates a copy times {args.copies} is {total}, over {args.max_gates}')
    if flops != args.flops:
        failures.append(f'{flops} spare flops are used, not {args.flops}')
    return used, rewired, gates, flops, total, failures


def main():
    parser = argparse.ArgumentParser(description='spare cells used by a metal-only change')
    parser.add_argument('--base', required=True, help='routed netlist of the base')
    parser.add_argument('--respin', required=True, help='routed netlist of the respin, same level')
    parser.add_argument('--max-gates', type=int, required=True, help='spare gates allowed over all copies')
    parser.add_argument('--flops', type=int, required=True, help='spare flops the change must use')
    parser.add_argument('--copies', type=int, default=1, help='times the level is placed')
    args = parser.parse_args()

    try:
        base = Netlist(args.base)
        respin = Netlist(args.respin)
        used, rewired, gates, flops, total, failures = compare(base, respin, args)
    except (Failure, OSError, IndexError, ValueError) as error:
        print(f'count_eco_gates: FAIL, {error}')
        return 1

    print(f'count_eco_gates: base   {args.base}')
    print(f'count_eco_gates: respin {args.respin}')
    print(f'count_eco_gates: {"kind":<6} {"used":>4}  spares and the pins that moved')
    for kind in SPARE_KINDS:
        cells = used.get(kind, [])
        print(f'count_eco_gates: {kind:<6} {len(cells):>4}')
        for name, pins in cells:
            print(f'count_eco_gates:              {name} ({" ".join(pins)})')
    print(f'count_eco_gates: {len(rewired)} base cells rewired')
    for name, master, pins in rewired:
        print(f'count_eco_gates:              {name} {master} ({" ".join(pins)})')
    added = base.assigns ^ respin.assigns
    for assign in sorted(added):
        side = 'respin' if assign in respin.assigns else 'base'
        print(f'count_eco_gates: assign in the {side} only: {assign}')
    print(f'count_eco_gates: {gates} gates a copy, {args.copies} copies, {total} in all '
          f'(at most {args.max_gates}), {flops} spare flops (exactly {args.flops})')
    for failure in failures[:40]:
        print(f'count_eco_gates: {failure}')
    if len(failures) > 40:
        print(f'count_eco_gates: {len(failures) - 40} more')
    print(f'count_eco_gates: {"FAIL" if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
