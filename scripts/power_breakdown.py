#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_breakdown.py : workload power by unit, group and clock gate
# ---------------------------------------------------------------
import argparse
import collections
import json
import re
import sys

GROUPS = ("sequential", "combinational", "clock", "macro", "physical")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}


# ===============================================================
# Inputs
# ===============================================================
def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_breakdown: {path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise SystemExit(f"power_breakdown: {path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise SystemExit(f"power_breakdown: {path}:{number}: unparsed line")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        raise SystemExit(f"power_breakdown: {path}: no activity on clk")
    return activity


def read_def(path):
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("END COMPONENTS"):
                section = None
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else None
                continue
            if text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    words = text.split(None, 2)
                    current = {"name": words[1].replace("\\", ""), "pins": [], "clock": False, "open": True}
                    nets[current["name"]] = current
                    text = words[2] if len(words) > 2 else ""
                if current is None or not current["open"]:
                    continue
                head = text.split("+ ROUTED")[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    current["pins"].append((instance.replace("\\", ""), pin))
                if "+ USE CLOCK" in text:
                    current["clock"] = True
                if "+ ROUTED" in text or text.endswith(";"):
                    current["open"] = False
    if not cells or not nets:
        raise SystemExit(f"power_breakdown: {path}: no components or nets")
    return cells, {name: net for name, net in nets.items() if net["clock"]}


def read_spef_caps(path, wanted):
    names = {}
    caps = {}
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*"):
                    if line[1].isdigit():
                        index, name = line.split(None, 1)
                        names[index] = name.strip().replace("\\", "")
                        continue
                    in_map = False
                else:
                    continue
            if line.startswith("*D_NET"):
                _, index, cap = line.split()
                name = names.get(index, index)
                if name in wanted:
                    caps[name] = float(cap)
    missing = set(wanted) - set(caps)
    if missing:
        raise SystemExit(f"power_breakdown: {path}: {len(missing)} clock nets without parasitics, e.g. {sorted(missing)[0]}")
    return caps


# ===============================================================
# Classification
# ===============================================================
def group_of(name, cell):
    leaf = name.split("/")[-1]
    if cell.startswith("RM_") or cell.startswith("fitter"):
        return "macro"
    if "slgcp" in cell or leaf.startswith("clkbuf") or leaf.startswith("clkload"):
        return "clock"
    if "dfrbp" in cell or "sdfrbp" in cell or "dllr" in cell or "dlhq" in cell:
        return "sequential"
    if any(kind in cell for kind in ("fill", "decap", "tap", "antenna")):
        return "physical"
    return "combinational"


def unit_of(name, cell, units):
    if name.startswith("spare_"):
        return "spare cells"
    if group_of(name, cell) == "clock" and "/" not in name:
        return "clock tree"
    for prefix, label in units:
        if re.match(prefix, name):
            return label
    return "other (top level)"


# ===============================================================
# Clock gates
# ===============================================================
def gate_fanout(cells, clock_nets):
    driver_of = {}
    sinks_of = {}
    for net in clock_nets.values():
        driver = None
        sinks = []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                driver = driver or ("PIN", pin)
            elif pin in OUTPUT_PINS:
                driver = (instance, pin)
            else:
                sinks.append((instance, pin))
        driver_of[net["name"]] = driver
        sinks_of[net["name"]] = sinks
    net_of_output = {driver: name for name, driver in driver_of.items() if driver}

    gated = {}
    for instance, cell in cells.items():
        if "slgcp" not in cell:
            continue
        net = net_of_output.get((instance, "GCLK"))
        flops = []
        stack = [net] if net else []
        while stack:
            for sink, pin in sinks_of.get(stack.pop(), []):
                sink_cell = cells.get(sink, "")
                if group_of(sink, sink_cell) == "sequential":
                    flops.append(sink)
                elif pin == "A":
                    downstream = net_of_output.get((sink, "X")) or net_of_output.get((sink, "Y"))
                    if downstream:
                        stack.append(downstream)
        gated[instance] = flops
    return gated


# ===============================================================
# Report
# ===============================================================
def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Break a level's workload power down by unit, group and clock gate.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="the run's layout/final.def")
    parser.add_argument("--spef", required=True, help="typical-corner SPEF of the same layout")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--unit", action="append", default=[], metavar="REGEX=LABEL",
                        help="instance name prefix (regular expression) and unit label, first match wins")
    parser.add_argument("--sram", default=r".*u_macro$", help="regular expression of SRAM instances")
    args = parser.parse_args()

    units = [tuple(entry.split("=", 1)) for entry in args.unit]
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    cells, clock_nets = read_def(args.def_file)
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    clock_rate = activity["clk"][0]

    # by unit and group
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.defaultdict(lambda: collections.defaultdict(int))
    for name, cell, internal, switching, leakage, total in rows:
        unit = unit_of(name, cell, units)
        group = group_of(name, cell)
        power[unit][group] += total
        power[unit]["internal"] += internal
        power[unit]["switching"] += switching
        power[unit]["leakage"] += leakage
        power[unit]["total"] += total
        count[unit][group] += 1
    listed = sum(power[unit]["total"] for unit in power)
    macro_extra = figures["power_mw"] - listed
    out = []
    out.append(f"Sign-off figures: power {figures['power_mw']:.2f} mW, clock {figures['clock_power_mw']:.2f}, "
               f"sequential {figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
               f"macro {figures['macro_power_mw']:.2f}, internal {figures['internal_power_mw']:.2f}, "
               f"switching {figures['switching_power_mw']:.2f}, leakage {figures['leakage_power_mw']:.3f} mW; "
               f"instances listed {listed:.2f} mW, hardened blocks' own runs {macro_extra:.2f} mW.\n")
    body = []
    for unit in sorted(power, key=lambda unit: -power[unit]["total"]):
        entry = power[unit]
        body.append([unit, f"{entry['total']:.2f}", f"{entry['sequential']:.2f}", count[unit]["sequential"],
                     f"{entry['combinational']:.2f}", f"{entry['clock']:.2f}", f"{entry['macro']:.2f}",
                     f"{entry['internal']:.2f}", f"{entry['switching']:.2f}",
                     f"{100 * entry['total'] / figures['power_mw']:.1f}"])
    out.append(table("Power by unit and group (mW)",
                     ["unit", "total", "seq", "flops", "comb", "clock", "macro", "internal", "switching", "share %"], body))

    # clock gating by unit
    gated = gate_fanout(cells, clock_nets)
    behind = {}
    for gate, flops in gated.items():
        pin = gate.replace("/", ".") + ".GCLK"
        if pin not in activity:
            raise SystemExit(f"power_breakdown: no activity on {pin}")
        open_fraction = activity[pin][0] / clock_rate
        for flop in flops:
            behind[flop] = (gate, open_fraction)
    gating = collections.defaultdict(lambda: [0, 0, 0.0, set()])
    for name, cell, *_ in rows:
        if group_of(name, cell) != "sequential":
            continue
        entry = gating[unit_of(name, cell, units)]
        entry[0] += 1
        if name in behind:
            entry[1] += 1
            entry[2] += behind[name][1]
            entry[3].add(behind[name][0])
    body = []
    for unit in sorted(gating, key=lambda unit: -gating[unit][0]):
        flops, gated_flops, open_sum, gates = gating[unit]
        body.append([unit, flops, gated_flops, f"{100 * gated_flops / flops:.0f}", len(gates),
                     f"{100 * open_sum / gated_flops:.1f}" if gated_flops else "-"])
    out.append(table("Clock gating by unit (open: mean over the gated flops of the cycles with the gate open)",
                     ["unit", "flops", "gated", "gated %", "gates", "open %"], body))

    # SRAMs
    body = []
    for name, cell, *_ , total in rows:
        if not re.match(args.sram, name) or not cell.startswith("RM_"):
            continue
        pin = name.replace("/", ".")
        enable = activity.get(pin + ".A_MEN")
        write = activity.get(pin + ".A_WEN")
        if enable is None or write is None:
            raise SystemExit(f"power_breakdown: no activity on {pin}.A_MEN or A_WEN")
        body.append([name, cell.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                     f"{100 * enable[1]:.1f}", f"{total:.2f}"])
    out.append(table("SRAMs (enable: cycles with A_MEN high, each an access, since A_REN is the inverse of A_WEN)",
                     ["instance", "size", "enable %", "mW"], sorted(body)))

    # clock tree
    caps = read_spef_caps(args.spef, set(clock_nets))
    buffers = collections.Counter(cell for name, cell, *_ in rows
                                  if unit_of(name, cell, units) == "clock tree" and "slgcp" not in cell)
    tree_power = power["clock tree"]["total"]
    gate_power = sum(power[unit]["clock"] for unit in power if unit != "clock tree")
    out.append("Clock tree: %d buffers (%s), %d clock nets with %.1f pF, tree %.2f mW and clock gates %.2f mW, "
               "%.1f%% of the level's power.\n" % (
                   sum(buffers.values()), ", ".join(f"{cell.replace('sg13g2_', '')} {n}" for cell, n in sorted(buffers.items())),
                   len(caps), sum(caps.values()), tree_power, gate_power,
                   100 * (tree_power + gate_power) / figures["power_mw"]))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
