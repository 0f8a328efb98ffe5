#!/usr/bin/env python3
# ---------------------------------------------------------------
# job.py : job file and verdict of one equivalence proof
# ---------------------------------------------------------------
import argparse
import json
import os
import sys


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def reads_past_end(findings):
    try:
        lines = open(findings).read().splitlines()
    except OSError as error:
        sys.exit(f"job: no findings ({error})")
    return [line for line in lines if line.startswith("warning ") and "can pass the end" in line]


def write(arguments):
    # dont_care is kept for a reference whose RTL reads past the end of an
    # array, as its findings show
    if arguments.golden_x == "dont_care":
        if arguments.golden_netlist:
            sys.exit("job: a netlist as golden holds no x")
        if not arguments.findings:
            sys.exit("job: golden_x dont_care needs the findings of the reference")
        if not reads_past_end(arguments.findings):
            sys.exit(f"job: {arguments.findings} lists no read past the end, so golden_x stays free")

    # A netlist as golden is read as cells, and only the boxes come from
    # the reference.
    boxes = arguments.reference + ".boxes"
    golden = arguments.golden_netlist or arguments.reference
    lines = [
        "input_paths:",
        f"  - {listed([golden, boxes])}",
        f"  - {listed([arguments.netlist, boxes])}",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {listed(os.path.realpath(library) for library in arguments.lib)}",
        "mode: replace",
        f"golden_x: {arguments.golden_x}",
    ]
    if not arguments.golden_netlist:
        lines.append("coarse_cells: true")
    lines += [
        f"clock: {listed(arguments.clock)}",
        "constants: {" + ", ".join(f"{name}: 0" for name in arguments.hold) + "}",
    ]

    # The control rule gives no answer on a golden with several clocks
    # (control-hazard), so it is turned off there. Glitches on clocks and
    # resets and the clock-domain crossings then go unchecked.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")

    if arguments.hints:
        lines.append(f"hints: {listed([arguments.hints])}")
    lines += [
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        f"report_json: {quoted(arguments.name + '.json')}",
        f"log_file: {quoted(arguments.name + '.log')}",
    ]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def verdict(arguments):
    try:
        report = json.load(open(arguments.report))
        found = report["verdict"]
        code = report["exit_code"]
        seconds = report["resources"]["wall_s"]
        memory = report["resources"]["peak_rss_mb"]
        points = report["comparison"]["compare_points_compared"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{arguments.report}: no verdict ({error})")

    line = f"{arguments.label}: {found} (exit {code}), {points} compare points, {seconds:.1f} s, {memory} MB"
    if found == "NOT-EQUIVALENT":
        differences = report["comparison"]["differences"]
        if differences:
            line += f", first difference at {differences[0]['candidate']}"
    print(line)
    if arguments.summary:
        with open(arguments.summary, "w") as stream:
            stream.write(line + "\n")

    if found != arguments.expect or code != arguments.code:
        sys.exit(f"{arguments.label}: expected {arguments.expect} (exit {arguments.code})")


def main():
    parser = argparse.ArgumentParser(description="Job file and verdict of one equivalence proof.")
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("write", help="write the job file")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True, help="reference, relative to the working folder")
    job.add_argument("--netlist", required=True, help="netlist, relative to the working folder")
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--hold", action="append", default=[], help="input held at 0")
    job.add_argument("--hints", help="folder of synthesis stages")
    job.add_argument("--golden-netlist", help="netlist in place of the reference as golden, relative to the working folder")
    job.add_argument("--golden-x", choices=["free", "dont_care"], default="free", help="reading of an x of the reference")
    job.add_argument("--findings", help="findings of the reference, needed for dont_care")
    job.add_argument("--wall", type=int, required=True, help="time budget in seconds")
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--name", required=True, help="stem of the report and log")
    job.add_argument("--output", required=True)
    job.set_defaults(run=write)

    check = commands.add_parser("verdict", help="check the verdict of a report")
    check.add_argument("--report", required=True)
    check.add_argument("--label", required=True)
    check.add_argument("--expect", choices=["EQUIVALENT", "NOT-EQUIVALENT"], default="EQUIVALENT")
    check.add_argument("--code", type=int, default=0, help="exit code that goes with the verdict")
    check.add_argument("--summary", help="file for the verdict line")
    check.set_defaults(run=verdict)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
