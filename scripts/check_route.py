#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_route.py : router violations and final slack of a level
# ---------------------------------------------------------------
"""Fail a routed level whose flow left router DRC violations, global-route
overflow, antenna violations or negative setup or hold slack."""
import argparse
import json
import pathlib
import sys

# Stage log, metric and the largest value that passes
LIMITS = [
    ("5_1_grt",   "globalroute__design__violations",             0),
    ("5_1_grt",   "globalroute__antenna__violating__nets",       0),
    ("5_2_route", "detailedroute__route__drc_errors",            0),
    ("5_2_route", "detailedroute__antenna__violating__nets",     0),
    ("6_report",  "finish__timing__drv__setup_violation_count",  0),
    ("6_report",  "finish__timing__drv__hold_violation_count",   0),
]

# Stage log, metric and the least value that passes
FLOORS = [
    ("6_report", "finish__timing__setup__ws", 0.0),
    ("6_report", "finish__timing__hold__ws",  0.0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=pathlib.Path,
                        help="the level's flow log folder holding the stage JSON files")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    metrics = {}
    failures = []
    for stage in sorted({entry[0] for entry in LIMITS + FLOORS}):
        path = args.logs / f"{stage}.json"
        try:
            metrics[stage] = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")

    rows = []
    for stage, key, limit in LIMITS + FLOORS:
        value = metrics.get(stage, {}).get(key)
        if not isinstance(value, (int, float)):
            failures.append(f"{stage}: no figure {key}")
            continue
        ceiling = (stage, key, limit) in LIMITS
        passed = value <= limit if ceiling else value >= limit
        rows.append(f"  {'pass' if passed else 'FAIL'}  {key:45s} {value:>10g}  "
                    f"({'at most' if ceiling else 'at least'} {limit:g})")
        if not passed:
            failures.append(f"{key} = {value:g}")

    print(f"{args.level}: routed flow")
    print("\n".join(rows))
    if failures:
        for failure in failures:
            print(f"  error: {failure}")
        print(f"{args.level}: ROUTE FAIL")
        return 1
    print(f"{args.level}: ROUTE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
