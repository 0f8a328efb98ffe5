#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_activity.py : switching activity of RTL bits from a VCD
# ---------------------------------------------------------------
"""Toggle rate and duty of every bit under the scopes of a VCD.

Each --scope PATH FILE writes the bits below PATH, by their names below
PATH, to FILE. A bit belongs to the deepest scope that holds it. The
activity is given in transitions a cycle of --clock, counted over the
rising edges of the window, and the duty as the share of the window in
which the bit is high.
"""

import argparse
import itertools
import sys

import numpy

# ===============================================================
# Dump reading
# ===============================================================
SIGNAL_TYPES = {"reg", "wire", "logic", "bit", "tri", "supply0", "supply1", "wand", "wor"}


def read_header(stream):
    """Variables as (path, name, msb, lsb, code), and the codes' widths.

    A one-bit variable declared without a range has no msb and lsb.
    """
    variables = []
    widths = {}
    scope = []
    tokens = []
    for line in stream:
        tokens.extend(line.split())
        if not tokens or tokens[-1] != "$end":
            continue
        keyword = tokens[0]
        if keyword == "$scope":
            scope.append(tokens[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var":
            kind, width, code, name = tokens[1], int(tokens[2]), tokens[3], tokens[4]
            if kind in SIGNAL_TYPES:
                msb, lsb = None, None
                if len(tokens) > 6 and tokens[5].startswith("["):
                    bounds = tokens[5].strip("[]").split(":")
                    msb = int(bounds[0])
                    lsb = int(bounds[-1])
                    if abs(msb - lsb) + 1 != width:
                        raise SystemExit(f"power_activity: {name} {tokens[5]} does not hold {width} bits")
                elif width > 1:
                    msb, lsb = width - 1, 0
                variables.append(("/".join(scope), name, msb, lsb, code))
                widths[code] = width
        elif keyword == "$enddefinitions":
            return variables, widths
        tokens = []
    raise SystemExit("power_activity: the dump ends in its header")


def masks(text, width):
    """Ones and known masks of a VCD vector, extended as the format says."""
    if len(text) < width:
        fill = text[0] if text[0] in "xXzZ" else "0"
        text = fill * (width - len(text)) + text
    try:
        return int(text, 2), -1
    except ValueError:
        ones = int(text.replace("x", "0").replace("X", "0").replace("z", "0").replace("Z", "0"), 2)
        known = int("".join("1" if char in "01" else "0" for char in text), 2)
        return ones, known


def bits(values, width):
    """Rows of bits of whole numbers, bit 0 in column 0."""
    columns = []
    for start in range(0, width, 64):
        size = min(64, width - start)
        part = (1 << size) - 1
        words = numpy.array([(value >> start) & part for value in values] if width > 64 else values,
                            dtype=numpy.uint64)
        shifts = numpy.arange(size, dtype=numpy.uint64)
        columns.append(((words[:, None] >> shifts) & numpy.uint64(1)).astype(bool))
    return numpy.concatenate(columns, axis=1) if len(columns) > 1 else columns[0]


def flush(changes, toggles, high, width, last_tick=None):
    """Counts the changes held for one code; the last one stays as the next start.

    A known mask of -1 stands for all bits known, which keeps the common
    case cheap.
    """
    ticks, ones, known = changes
    full = (1 << width) - 1
    times = numpy.array(ticks + ([last_tick] if last_tick is not None else []), dtype=numpy.int64)
    one_bits = bits([value & full for value in ones], width)
    known_bits = bits([full if mask == -1 else mask & full for mask in known], width)
    if len(ones) > 1:
        moved = (one_bits[1:] != one_bits[:-1]) & known_bits[1:] & known_bits[:-1]
        toggles += moved.sum(axis=0)
    held = numpy.diff(times)
    high += ((one_bits & known_bits)[: len(held)] * held[:, None]).sum(axis=0)
    del ticks[:-1], ones[:-1], known[:-1]


# ===============================================================
# Counting
# ===============================================================
SCALARS = {ord("0"): (0, -1), ord("1"): (1, -1), ord("x"): (0, 0), ord("X"): (0, 0), ord("z"): (0, 0), ord("Z"): (0, 0)}
HASH = ord("#")
VECTOR = ord("b")
FLUSH = 4096


def half_period(file_name, clock_code):
    """Half the clock period in the dump's time unit, from its first rises."""
    rises = []
    now = 0
    high = False
    with open(file_name, "rb") as stream:
        for line in stream:
            if b"$enddefinitions" in line:
                break
        for line in stream:
            if line[0] == HASH:
                now = int(line[1:])
            elif line[0] in SCALARS and line[1:].rstrip() == clock_code:
                if line[0] == ord("1") and not high:
                    rises.append(now)
                    if len(rises) == 3:
                        break
                high = line[0] == ord("1")
    if len(rises) < 3 or rises[2] - rises[1] <= 1:
        raise SystemExit(f"power_activity: the clock does not run in {file_name}")
    return (rises[2] - rises[1]) / 2


def value_of(line, widths):
    """Code and (ones, known) of a value change line, or None for others."""
    char = line[0]
    if char == VECTOR:
        text, code = line.split()
        if code not in widths:
            return None
        try:
            return code, (int(text[1:], 2), -1)
        except ValueError:
            return code, masks(text[1:].decode(), widths[code])
    if char in SCALARS:
        code = line[1:].rstrip()
        if code not in widths:
            return None
        return code, SCALARS[char]
    return None


def count(stream, widths, clock_code, first_cycle, last_cycle, step):
    """Toggles and high time of every code over a window of rising clock edges.

    Time is counted in half periods of the clock (step). Changes at the
    edge that opens the window are left out and those at the edge that
    closes it are kept, so that each cycle counts once.
    """
    current = dict.fromkeys(widths, (0, 0))
    rises = 0
    tick = 0
    clock_high = False
    pending = []

    # up to the window: values only
    if first_cycle > 0:
        for line in stream:
            if line[0] == HASH:
                if rises == first_cycle:
                    pending.append(line)
                    break
                tick = int(int(line[1:]) / step + 0.5)
                continue
            change = value_of(line, widths)
            if change is None:
                continue
            code, value = change
            current[code] = value
            if code == clock_code:
                if value[0] and not clock_high:
                    rises += 1
                clock_high = value == (1, -1)
        if not pending:
            raise SystemExit(f"power_activity: the dump ends after {rises} rising edges, before cycle {first_cycle}")

    # window
    begin = tick
    changes = {code: ([tick], [current[code][0]], [current[code][1]]) for code in widths}
    toggles = {code: numpy.zeros(width, dtype=numpy.int64) for code, width in widths.items()}
    high = {code: numpy.zeros(width, dtype=numpy.int64) for code, width in widths.items()}
    closing = False
    for line in itertools.chain(pending, stream):
        char = line[0]
        if char == HASH:
            if closing:
                break
            tick = int(int(line[1:]) / step + 0.5)
            continue
        if char == VECTOR:
            text, code = line.split()
            entry = changes.get(code)
            if entry is None:
                continue
            try:
                ones = int(text[1:], 2)
                known = -1
            except ValueError:
                ones, known = masks(text[1:].decode(), widths[code])
        elif char in SCALARS:
            code = line[1:].rstrip()
            entry = changes.get(code)
            if entry is None:
                continue
            ones, known = SCALARS[char]
            if code == clock_code:
                if ones and not clock_high:
                    rises += 1
                    closing = rises == last_cycle
                clock_high = ones == 1 and known == -1
        else:
            continue
        ticks, ones_list, known_list = entry
        if ticks[-1] == tick:
            ones_list[-1] = ones
            known_list[-1] = known
        else:
            ticks.append(tick)
            ones_list.append(ones)
            known_list.append(known)
            if len(ticks) >= FLUSH:
                flush(entry, toggles[code], high[code], widths[code])

    if last_cycle is not None and not closing:
        raise SystemExit(f"power_activity: the dump ends after {rises} rising edges, before cycle {last_cycle}")
    cycles = rises - first_cycle
    if cycles <= 0 or tick <= begin:
        raise SystemExit("power_activity: the window holds no rising clock edge")

    result = {}
    for code, entry in changes.items():
        flush(entry, toggles[code], high[code], widths[code], tick)
        result[code] = (toggles[code].tolist(), high[code].tolist())
    return result, cycles, begin * step, tick * step, tick - begin


# ===============================================================
# Output
# ===============================================================
def owner(path, scopes, pins=()):
    """The deepest scope that holds path, or None."""
    for macro in pins:
        if path.startswith(macro + "/"):
            return None
    best = None
    for scope in scopes:
        if path == scope or path.startswith(scope + "/"):
            if best is None or len(scope) > len(best):
                best = scope
    return best


def timescale_ns(header):
    """Length of the dump's time unit in ns."""
    text = " ".join(header)
    marker = text.find("$timescale")
    if marker < 0:
        raise SystemExit("power_activity: the dump has no $timescale")
    words = text[marker + len("$timescale"):].split("$end")[0].split()
    value = "".join(words)
    for unit, scale in (("fs", 1e-6), ("ps", 1e-3), ("ns", 1.0), ("us", 1e3), ("ms", 1e6), ("s", 1e9)):
        if value.endswith(unit):
            return float(value[: -len(unit)]) * scale
    raise SystemExit(f"power_activity: timescale {value} not understood")



def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("vcd")
    parser.add_argument("--clock", required=True, help="path of the clock in the dump, as fitter_tb/clk")
    parser.add_argument("--scope", nargs=2, action="append", required=True, metavar=("PATH", "FILE"))
    parser.add_argument("--pins", action="append", default=[], metavar="PATH",
                        help="scope of a macro: only the signals at its own level are kept, not those below")
    parser.add_argument("--from-cycle", type=int, default=0)
    parser.add_argument("--to-cycle", type=int)
    args = parser.parse_args()

    if args.to_cycle is not None and args.to_cycle <= args.from_cycle:
        raise SystemExit("power_activity: --to-cycle must come after --from-cycle")

    with open(args.vcd, "rb") as stream:
        header = []
        for line in stream:
            header.append(line.decode("ascii", errors="replace"))
            if "$enddefinitions" in header[-1]:
                break
        variables, widths = read_header(iter(header))
        variables = [(path, name, msb, lsb, code.encode()) for path, name, msb, lsb, code in variables]
        widths = {code.encode(): width for code, width in widths.items()}
        unit_ns = timescale_ns(header)

        clock_path, _, clock_name = args.clock.rpartition("/")
        clock_codes = [v[4] for v in variables if v[0] == clock_path and v[1] == clock_name]
        if not clock_codes or widths[clock_codes[0]] != 1:
            raise SystemExit(f"power_activity: no one-bit clock {args.clock} in {args.vcd}")

        scopes = [scope for scope, _ in args.scope]
        missing = [scope for scope in scopes if not any(owner(v[0], [scope]) for v in variables)]
        if missing:
            raise SystemExit(f"power_activity: no signal under {', '.join(missing)} in {args.vcd}")
        variables = [v for v in variables if owner(v[0], scopes, args.pins) or v[4] in clock_codes]
        wanted = {v[4] for v in variables}
        widths = {code: width for code, width in widths.items() if code in wanted}

        step = half_period(args.vcd, clock_codes[0])
        counters, cycles, begin_time, end_time, ticks = count(stream, widths, clock_codes[0], args.from_cycle,
                                                              args.to_cycle, step)

    window_ns = (end_time - begin_time) * unit_ns
    for scope, file_name in args.scope:
        written = 0
        with open(file_name, "w", encoding="ascii") as out:
            out.write(f"# scope {scope}\n")
            out.write(f"# window {begin_time * unit_ns:.3f} ns to {end_time * unit_ns:.3f} ns, cycles {cycles}, "
                      f"period {window_ns / cycles:.4f} ns\n")
            out.write("# bit\ttransitions a cycle\tduty\n")
            seen = set()
            for path, name, msb, lsb, code in variables:
                if owner(path, scopes) != scope:
                    continue
                relative = path[len(scope) + 1:]
                base = f"{relative}/{name}" if relative else name
                toggles, times = counters[code]
                width = widths[code]
                # a one-bit vector goes by both names, as synthesis may drop its index
                if msb is None:
                    bit_names = [(0, base)]
                elif width == 1:
                    bit_names = [(0, base), (0, f"{base}[{msb}]")]
                else:
                    direction = -1 if msb >= lsb else 1
                    bit_names = [(width - 1 - position, f"{base}[{index}]")
                                 for position, index in enumerate(range(msb, lsb + direction, direction))]
                for bit, bit_name in bit_names:
                    if bit_name in seen:
                        continue
                    seen.add(bit_name)
                    out.write(f"{bit_name}\t{toggles[bit] / cycles:.6g}\t{times[bit] / ticks:.6g}\n")
                    written += 1
        print(f"power_activity: {file_name}: {written} bits under {scope}, {cycles} cycles over {window_ns:.1f} ns")


if __name__ == "__main__":
    sys.exit(main())
