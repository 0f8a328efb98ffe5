#!/usr/bin/env python3
# ---------------------------------------------------------------
# ir_sum.py : static IR drop of lane and top, summed per rail
# ---------------------------------------------------------------
import argparse
import csv
import os
import re
import sys

# ===============================================================
# Rules of the specification
# ===============================================================
SUPPLY_V    = 1.2
TOTAL_PCT   = 3.0          # per rail, lane and top together
LEVEL_PCT   = TOTAL_PCT / 2
RAILS       = {'VDD': SUPPLY_V, 'VSS': 0.0}
COLUMNS     = ('Instance', 'X location', 'Y location', 'Voltage')


class Unreadable(Exception):
    pass


# ===============================================================
# Sign-off's voltage files
# ===============================================================
def read_voltages(path, rail):
    """Rows of analyze_power_grid's voltage file as (instance, x, y, drop in V)."""
    if not os.path.isfile(path):
        raise Unreadable(f'{path} is missing')
    rows = []
    with open(path, newline='') as text:
        reader = csv.DictReader(text)
        if reader.fieldnames is None or not set(COLUMNS) <= {name.strip() for name in reader.fieldnames}:
            raise Unreadable(f'{path}: the header {reader.fieldnames} lacks one of {", ".join(COLUMNS)}')
        for number, row in enumerate(reader, start=2):
            row = {key.strip(): (value or '').strip() for key, value in row.items() if key}
            try:
                volts, x, y = float(row['Voltage']), float(row['X location']), float(row['Y location'])
            except ValueError:
                raise Unreadable(f'{path}: line {number} is not understood: {row}')
            rows.append((row['Instance'].replace('\\', ''), x, y, abs(volts - RAILS[rail])))
    if not rows:
        raise Unreadable(f'{path} has no voltages')
    return rows


def worst(rows, instances=None):
    """The worst drop among rows that name an instance, or one of the given instances."""
    chosen = [row for row in rows if row[0] and (instances is None or row[0] in instances)]
    if not chosen:
        raise Unreadable('no row names ' + (', '.join(sorted(instances)) if instances else 'an instance'))
    return max(chosen, key=lambda row: row[3])


# ===============================================================
# The flow's estimate
# ===============================================================
def flow_estimate(path):
    """Worst drop per rail from the flow's final report, anywhere in the top."""
    if not os.path.isfile(path):
        raise Unreadable(f'{path} is missing')
    with open(path) as text:
        content = text.read()
    drops = {}
    for block in re.findall(r'#+ IR report #+(.*?)#{6,}', content, re.S):
        net = re.search(r'^Net\s*:\s*(\S+)', block, re.M)
        drop = re.search(r'^Worstcase IR drop\s*:\s*(\S+)\s*V', block, re.M)
        if not net or not drop:
            raise Unreadable(f'{path}: an IR report block is not understood')
        drops[net.group(1)] = float(drop.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f'{path} has no IR report for {", ".join(missing)}')
    return drops


# ===============================================================
# Sum
# ===============================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lane', required=True, help="the lane's sign-off folder")
    parser.add_argument('--top', required=True, help="the top's sign-off folder")
    parser.add_argument('--top-flow-log', required=True, help="the top's final flow report, used without sign-off")
    parser.add_argument('--lanes', type=int, required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    # The stock flow keeps a level's logs under logs/PLATFORM/DESIGN/VARIANT
    top_name = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(args.top_flow_log))))
    lane_instances = {f'g_lane[{lane}].u_lane' for lane in range(args.lanes)}
    lines = []
    failures = 0
    estimated = False

    def say(text=''):
        print(text)
        lines.append(text)

    def pct(volts):
        return 100.0 * volts / SUPPLY_V

    try:
        lane = {rail: worst(read_voltages(os.path.join(args.lane, 'ir', f'{rail}.voltage.csv'), rail))
                for rail in RAILS}
        top_files = [os.path.join(args.top, 'ir', f'{rail}.voltage.csv') for rail in RAILS]
        if all(os.path.isfile(path) for path in top_files):
            top_rows = {rail: read_voltages(path, rail) for rail, path in zip(RAILS, top_files)}
            for rail, rows in top_rows.items():
                missing = lane_instances - {row[0] for row in rows}
                if missing:
                    raise Unreadable(f'the top\'s {rail} file has no row for {", ".join(sorted(missing))}')
            top = {rail: worst(rows, lane_instances) for rail, rows in top_rows.items()}
            top_anywhere = {rail: worst(rows) for rail, rows in top_rows.items()}
            top_source = f"sign-off, at the lanes' supply pins ({os.path.join(args.top, 'ir')})"
        else:
            estimated = True
            drops = flow_estimate(args.top_flow_log)
            top = {rail: ('anywhere in the top', None, None, drops[rail]) for rail in RAILS}
            top_anywhere = {}
            top_source = f"the flow's estimate, worst anywhere in the top, NOT sign-off ({args.top_flow_log})"
    except Unreadable as error:
        say(f'ir_sum: FAIL {error}')
        with open(args.report, 'w') as output:
            output.write('\n'.join(lines) + '\n')
        return 1

    say(f'Static IR drop of {top_name} with {args.lanes} lanes, {SUPPLY_V} V supply')
    say(f"  lane {os.path.join(args.lane, 'ir')} (sign-off, worst at any instance)")
    say(f'  top  {top_source}')
    say()
    say(f'{"rail":<5} {"level":<6} {"drop mV":>9} {"drop %":>8} {"limit %":>8} {"":>5}   where')
    for rail in RAILS:
        total = lane[rail][3] + top[rail][3]
        for level, entry in (('lane', lane[rail]), ('top', top[rail])):
            share = pct(entry[3])
            where = entry[0] if entry[1] is None else f'{entry[0]} ({entry[1]:g}, {entry[2]:g})'
            passed = share <= LEVEL_PCT
            failures += not passed
            verdict = 'pass' if passed else 'MISS'
            if level == 'top' and estimated:
                verdict = 'est.' if passed else 'MISS'
            say(f'{rail:<5} {level:<6} {1e3 * entry[3]:>9.2f} {share:>8.2f} {LEVEL_PCT:>8.2f} {verdict:>5}   {where}')
        if rail in top_anywhere:
            entry = top_anywhere[rail]
            say(f'{rail:<5} {"top*":<6} {1e3 * entry[3]:>9.2f} {pct(entry[3]):>8.2f} {"":>8} {"":>5}   '
                f'{entry[0]} ({entry[1]:g}, {entry[2]:g})')
        passed = pct(total) <= TOTAL_PCT
        failures += not passed
        verdict = ('est.' if estimated else 'pass') if passed else 'MISS'
        say(f'{rail:<5} {"sum":<6} {1e3 * total:>9.2f} {pct(total):>8.2f} {TOTAL_PCT:>8.2f} {verdict:>5}')
    say()
    if top_anywhere:
        say('top* is the worst anywhere in the top, for comparison, and is not summed.')

    if failures:
        say(f'ir_sum: FAIL ({failures} over the limit)')
        status = 1
    elif estimated:
        say("ir_sum: OPEN, within the limits, but the top's figure is the flow's estimate and not sign-off")
        status = 2
    else:
        say('ir_sum: PASS')
        status = 0
    with open(args.report, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    return status


if __name__ == '__main__':
    sys.exit(main())
