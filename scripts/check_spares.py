#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_spares.py : spare cell groups measured on a placed DEF
# ---------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import defaultdict

KINDS = {
    "sg13g2_sdfrbpq_1": "flop",
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_inv_1": "inv",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_xor2_1": "xor2",
    "sg13g2_a21oi_1": "a21oi",
}
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv")
FILLERS = re.compile(r"^sg13g2_(fill|decap)")
GROUP_NAME = re.compile(r"^(spare_\d+_\d+)_")


class Failure(Exception):
    pass


# ===============================================================
# LEF
# ===============================================================
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] in ("BLOCK", "RING", "PAD", "COVER")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = pin = None
    return masters


# ===============================================================
# DEF
# ===============================================================
def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        raise Failure("the DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Failure("the DEF gives no units")
    dbu = float(units.group(1))

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise Failure("the DEF has no rows")
    core = [math.inf, math.inf, -math.inf, -math.inf]
    row_height = None
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / dbu, int(y) / dbu
        width = int(count_x) * int(step_x) / dbu
        height = max(int(count_y) * int(step_y), 0) / dbu
        core[0] = min(core[0], x)
        core[1] = min(core[1], y)
        core[2] = max(core[2], x + width)
        core[3] = max(core[3], y + height)
    # Row height is the spacing of the rows' origins
    ys = sorted({int(row[1]) for row in rows})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    row_height = min(steps) / dbu if steps else 0.0
    core[3] += row_height

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure("unreadable component: %s" % statement.strip()[:80])
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = None
        if placement:
            location = (int(placement.group(2)) / dbu, int(placement.group(3)) / dbu, placement.group(4))
        components[words[1]] = {"master": words[2], "location": location}

    nets = {}
    pins = {}
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise Failure("unreadable net: %s" % statement[:80])
        head = re.split(r"\s\+\s", " " + statement[1:] + " ", maxsplit=1)[0].split(None, 1)
        name = head[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[1] if len(head) > 1 else "")
        nets[name] = connections
        for instance, pin in connections:
            pins[(instance, pin)] = name

    blockages = []
    match = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" in statement:
                for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    blockages.append(tuple(int(value) / dbu for value in rect))
    return {"core": core, "row_height": row_height, "components": components, "nets": nets,
            "pins": pins, "blockages": blockages}


# ===============================================================
# Geometry
# ===============================================================
def bbox(component, masters):
    master = masters[component["master"]]
    if component["location"] is None:
        raise Failure("%s is not placed" % component["master"])
    x, y, orient = component["location"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def free_area(box, blocked):
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {x for cut in blocked for x in (cut[0], cut[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for cut in blocked for y in (cut[1], cut[3]) if y0 < y < y1})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            xm, ym = (xa + xb) / 2, (ya + yb) / 2
            if not any(cut[0] < xm < cut[2] and cut[1] < ym < cut[3] for cut in blocked):
                area += (xb - xa) * (yb - ya)
    return area


# ===============================================================
# Connectivity
# ===============================================================
def driver(net, design, masters):
    drivers = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            drivers.append(("PIN", pin))
            continue
        component = design["components"].get(instance)
        if component is None:
            raise Failure("net %s names the unknown instance %s" % (net, instance))
        direction = masters[component["master"]]["pins"].get(pin)
        if direction is None:
            raise Failure("%s has no pin %s" % (component["master"], pin))
        if direction == "OUTPUT":
            drivers.append((instance, pin))
    if len(drivers) != 1:
        return None
    return drivers[0]


def trace_to_port(instance, pin, design, masters):
    # Port behind a pin through buffers, inverters and clock gates, with the
    # number of inversions on the way
    inversions = 0
    for _ in range(64):
        net = design["pins"].get((instance, pin))
        if net is None:
            return None, inversions
        source = driver(net, design, masters)
        if source is None:
            return None, inversions
        if source[0] == "PIN":
            return source[1], inversions
        instance = source[0]
        master = design["components"][instance]["master"]
        if master.startswith("sg13g2_slgcp"):
            pin = "CLK"
        elif PASS_THROUGH.match(master):
            pin = "A"
            inversions += bool(INVERTING.match(master))
        else:
            return "%s %s" % (master, instance), inversions
    return None, inversions


def tie_of(instance, pin, design, masters):
    net = design["pins"].get((instance, pin))
    if net is None:
        return None
    source = driver(net, design, masters)
    if source is None or source[0] == "PIN":
        return None
    master = design["components"][source[0]]["master"]
    return master if master in TIES and TIES[master] == source[1] else None


# ===============================================================
# Checks
# ===============================================================
def check(design, masters, args):
    failures = []
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters:
            raise Failure("no LEF gives the cell %s of %s" % (component["master"], name))

    # Placeable area and its tiles. Macro halos stand in the DEF as
    # placement blockages.
    blocked = list(design["blockages"])
    for component in components.values():
        if masters[component["master"]]["block"]:
            blocked.append(bbox(component, masters))
    cx0, cy0, cx1, cy1 = design["core"]
    columns = math.ceil((cx1 - cx0) / args.pitch - 1e-9)
    rows = math.ceil((cy1 - cy0) / args.pitch - 1e-9)
    tile_width = (cx1 - cx0) / columns
    tile_height = (cy1 - cy0) / rows

    # Groups by name, and the kinds in each
    groups = defaultdict(lambda: defaultdict(list))
    for name, component in components.items():
        match = GROUP_NAME.match(name)
        if match:
            kind = KINDS.get(component["master"]) or ("tie" if component["master"] in TIES else None)
            if kind is None:
                failures.append("%s is a %s, which no group holds" % (name, component["master"]))
                continue
            groups[match.group(1)][kind].append(name)
    if not groups:
        raise Failure("the DEF holds no spare cells")

    centres = {}
    for group, kinds in groups.items():
        counts = {kind: len(kinds.get(kind, [])) for kind in KINDS.values()}
        if min(counts.values()) < 1 or len(set(counts.values())) != 1:
            failures.append("%s is incomplete: %s" % (group, " ".join("%s %d" % item for item in counts.items())))
            continue
        boxes = [bbox(components[name], masters) for kind in KINDS.values() for name in kinds[kind]]
        centres[group] = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                          sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))

    # A group in every tile
    required = skipped = 0
    per_tile = defaultdict(int)
    for x, y in centres.values():
        column = min(int((x - cx0) // tile_width), columns - 1)
        row = min(int((y - cy0) // tile_height), rows - 1)
        per_tile[(column, row)] += 1
    for column in range(columns):
        for row in range(rows):
            x0, y0 = cx0 + column * tile_width, cy0 + row * tile_height
            box = (x0, y0, x0 + tile_width, y0 + tile_height)
            area = free_area(box, blocked)
            if area < args.min_fraction * tile_width * tile_height:
                skipped += 1 if area > 0 else 0
                continue
            required += 1
            if not per_tile[(column, row)]:
                failures.append("tile %d %d (%.1f %.1f um, %.0f um2 placeable) holds no spare group"
                                % (column, row, x0, y0, area))

    # Spare area against the cell area
    spare_area = cell_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["block"] or FILLERS.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        cell_area += area
        if GROUP_NAME.match(name) and component["master"] in KINDS:
            spare_area += area
    ratio = spare_area / cell_area if cell_area else 0.0
    if ratio < args.ratio:
        failures.append("spare area %.0f um2 is %.2f%% of %.0f um2 of cells, under %.2f%%"
                        % (spare_area, 100 * ratio, cell_area, 100 * args.ratio))

    # Tied inputs, outputs left open, flops clocked and on scan enable
    flops = 0
    for group, kinds in groups.items():
        for kind, names in kinds.items():
            if kind == "tie":
                continue
            for name in names:
                master_name = components[name]["master"]
                pins = masters[master_name]["pins"]
                if kind == "flop":
                    flops += 1
                    if tie_of(name, "D", design, masters) is None:
                        failures.append("%s: D is not tied" % name)
                    if tie_of(name, "RESET_B", design, masters) != "sg13g2_tiehi":
                        failures.append("%s: RESET_B is not tied high" % name)
                    for pin, port in (("CLK", "clk"), ("SCE", "scan_en")):
                        source, inversions = trace_to_port(name, pin, design, masters)
                        if source != port or inversions % 2:
                            failures.append("%s: %s comes from %s, not from %s" % (name, pin, source, port))
                    scan_net = design["pins"].get((name, "SCD"))
                    if scan_net is None or driver(scan_net, design, masters) is None:
                        failures.append("%s: SCD is not driven, so the flop is in no chain" % name)
                    output_net = design["pins"].get((name, "Q"))
                    if output_net is None or len(design["nets"][output_net]) < 2:
                        failures.append("%s: Q drives nothing, so the flop is in no chain" % name)
                    continue
                for pin, direction in pins.items():
                    if direction == "INPUT" and tie_of(name, pin, design, masters) is None:
                        failures.append("%s: input %s is not tied" % (name, pin))
                    if direction == "OUTPUT":
                        net = design["pins"].get((name, pin))
                        if net is not None and len(design["nets"][net]) > 1:
                            failures.append("%s: output %s drives net %s" % (name, pin, net))

    print("check_spares: %d x %d tiles of %.1f x %.1f um, %d need a group, %d slivers under %.0f%% left out"
          % (columns, rows, tile_width, tile_height, required, skipped, 100 * args.min_fraction))
    print("check_spares: %d groups, %d spare flops, %d of each gate a group"
          % (len(groups), flops, min(len(kinds.get("nand2", [])) for kinds in groups.values())))
    print("check_spares: groups a tile from %d to %d"
          % (min((per_tile[key] for key in per_tile), default=0), max(per_tile.values(), default=0)))
    print("check_spares: spare area %.0f um2, cell area %.0f um2, %.2f%%" % (spare_area, cell_area, 100 * ratio))
    return failures


def main():
    parser = argparse.ArgumentParser(description="spare cell groups measured on a placed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, default=150.0)
    parser.add_argument("--ratio", type=float, default=0.02)
    parser.add_argument("--min-fraction", type=float, default=0.05)
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_path)
        failures = check(design, masters, args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("check_spares: FAIL, %s" % error)
        return 1
    for failure in failures[:40]:
        print("check_spares: %s" % failure)
    if len(failures) > 40:
        print("check_spares: %d more" % (len(failures) - 40))
    print("check_spares: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
