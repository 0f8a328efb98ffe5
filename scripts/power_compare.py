#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_compare.py : power estimates of each stage against sign-off
# ---------------------------------------------------------------
"""Compares the flow's power estimates with a sign-off run's figures.

Groups are compared with the sign-off's own group figures. Units are
compared by instance: each sign-off instance takes the unit and group
that the estimate of the last stage gave the same instance, so the
last stage must be the routed one.
"""

import argparse
import collections
import csv
import json
import os
import sys

GROUPS = ("sequential", "combinational", "clock", "macro")


def summary(path):
    values = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            key, value = line.split()
            values[key] = float(value)
    return values


def instances(path):
    with open(path, encoding="utf-8", newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def error(estimate, signoff):
    return f"{100.0 * (estimate - signoff) / signoff:+7.1f}%" if signoff else "      -"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--estimates", required=True, help="folder with LEVEL/STAGE/summary.txt")
    parser.add_argument("--signoff", required=True, help="sign-off folder with LEVEL/report.json")
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--smallest", type=float, default=0.5, help="units below this many mW at sign-off are summed")
    args = parser.parse_args()

    failed = False
    for level in (args.lane, args.top):
        report_path = os.path.join(args.signoff, level, "report.json")
        listing_path = os.path.join(args.signoff, level, "power", "instances.tsv")
        for path in [report_path, listing_path] + [os.path.join(args.estimates, level, stage, "summary.txt")
                                                   for stage in args.stages]:
            if not os.path.isfile(path):
                print(f"power_compare: {path} is missing")
                failed = True
    if failed:
        return 1

    for level in (args.lane, args.top):
        with open(os.path.join(args.signoff, level, "report.json"), encoding="utf-8") as stream:
            figures = json.load(stream)["figures"]
        signoff = {group: figures[f"{group}_power_mw"] for group in GROUPS}
        signoff_total = figures["power_mw"]
        estimates = {stage: summary(os.path.join(args.estimates, level, stage, "summary.txt"))
                     for stage in args.stages}
        macro_input = estimates[args.stages[-1]]["macro_input_mw"]
        signoff_input = signoff["macro"] if macro_input else 0.0

        # groups
        print(f"{level}: estimate against sign-off ({signoff_total:.2f} mW), mW")
        print(f"{'group':<16}" + "".join(f"{stage:>18}" for stage in args.stages) + f"{'sign-off':>11}")
        rows = [(group, group) for group in GROUPS]
        if macro_input:
            rows[-1] = ("lanes", "macro")
        for label, group in rows:
            line = f"{label:<16}"
            for stage in args.stages:
                value = estimates[stage][f"{group}_mw"]
                line += f"{value:9.2f} {error(value, signoff[group])}"
            print(line + f"{signoff[group]:11.2f}")
        if macro_input:
            line = f"{'own':<16}"
            for stage in args.stages:
                value = estimates[stage]["own_mw"]
                line += f"{value:9.2f} {error(value, signoff_total - signoff_input)}"
            print(line + f"{signoff_total - signoff_input:11.2f}")
        line = f"{'total':<16}"
        for stage in args.stages:
            value = estimates[stage]["total_mw"]
            line += f"{value:9.2f} {error(value, signoff_total)}"
        print(line + f"{signoff_total:11.2f}")
        print()

        # units
        final = {row["instance"]: row for row in
                 instances(os.path.join(args.estimates, level, args.stages[-1], "instances.tsv"))}
        reference = collections.defaultdict(float)
        unmatched = 0.0
        for row in instances(os.path.join(args.signoff, level, "power", "instances.tsv")):
            own = final.get(row["instance"])
            if own is None:
                unmatched += float(row["total_w"]) * 1e3
            elif own["group"] != "macro" or not macro_input:
                reference[(own["unit"], own["group"])] += float(row["total_w"]) * 1e3
        per_stage = {}
        for stage in args.stages:
            table = collections.defaultdict(float)
            for row in instances(os.path.join(args.estimates, level, stage, "instances.tsv")):
                if row["group"] == "macro" and macro_input:
                    continue
                watts = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
                table[(row["unit"], row["group"])] += watts * 1e3
            per_stage[stage] = table

        keys = sorted(set(reference) | {key for table in per_stage.values() for key in table})
        small = [key for key in keys if reference.get(key, 0.0) < args.smallest]
        print(f"{level}: by unit and group, mW (sign-off's instances by the units of {args.stages[-1]})")
        print(f"{'unit':<28}{'group':<15}" + "".join(f"{stage:>18}" for stage in args.stages) + f"{'sign-off':>11}")
        for key in [key for key in keys if key not in small] + ["rest"]:
            selected = small if key == "rest" else [key]
            label = ("(rest)", "") if key == "rest" else key
            value_signoff = sum(reference.get(item, 0.0) for item in selected)
            line = f"{label[0]:<28}{label[1]:<15}"
            for stage in args.stages:
                value = sum(per_stage[stage].get(item, 0.0) for item in selected)
                line += f"{value:9.2f} {error(value, value_signoff)}"
            print(line + f"{value_signoff:11.2f}")
        if unmatched:
            print(f"sign-off instances that the routed estimate does not hold: {unmatched:.3f} mW")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
