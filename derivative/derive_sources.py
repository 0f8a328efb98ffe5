#!/usr/bin/env python3
# ---------------------------------------------------------------
# derive_sources.py : the three-lane derivative's sources
# ---------------------------------------------------------------
# Runs on a copy of the frozen sources that already carries change 2's
# patch. It sets the lane count, gives the top and the lane their own
# module names, and writes the derivative's design files with every path
# pointing into the copy. Each edit must match its expected number of
# places, or the script stops, so that a moved source can never leave a
# half-derived copy.
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from respin_design import relocate  # noqa: E402


def edit(root, path, pattern, replacement, count):
    full = os.path.join(root, path)
    with open(full) as handle:
        text = handle.read()
    new, found = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if found != count:
        raise SystemExit(f"derive_sources: {path}: '{pattern}' matches {found} places, expected {count}")
    with open(full, "w") as handle:
        handle.write(new)
    print(f"derive_sources: {path}: {found} x '{pattern}'")


def derive_design(source, output, copy, folders, top, lane, lane_old, config, cases):
    with open(source) as handle:
        design = json.load(handle)
    relocate(design, folders, copy)
    design["top"] = top
    bench = design["bench"]
    bench["plusargs"] = ["%s +cases=%s" % (entry, cases) for entry in bench["plusargs"]]
    design["macros"] = [lane if name == lane_old else name for name in design.get("macros", [])]
    design["flow"]["config"] = config
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"derive_sources: wrote {output} (top {top})")


def main():
    parser = argparse.ArgumentParser(description="Derive the three-lane part's sources in a patched copy.")
    parser.add_argument("--copy", required=True, help="folder in which the copy is made")
    parser.add_argument("--into", required=True, help="folder that the copy replaces, which its paths name")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--top", required=True, help="module name of the derivative's top")
    parser.add_argument("--lane", required=True, help="module name of the derivative's lane")
    parser.add_argument("--folders", nargs="+", required=True, help="folders that the copy replaces")
    args = parser.parse_args()
    copy = args.copy.rstrip("/")
    final = args.into.rstrip("/")
    folders = set(args.folders)

    # Lane count and module names
    edit(copy, "rtl/fitter.sv", r"^module fitter$", f"module {args.top}", 1)
    edit(copy, "rtl/fitter.sv", r"parameter int LANES = 2$", f"parameter int LANES = {args.lanes}", 1)
    edit(copy, "rtl/fitter.sv", r"^(\s*)fitter_lane u_lane \(", rf"\g<1>{args.lane} u_lane (", 1)
    edit(copy, "rtl/fitter_lane.sv", r"^module fitter_lane \(", f"module {args.lane} (", 1)
    for bench in ("tb/fitter_tb.sv", "tb/reset_xcheck_tb.sv", "tb/scan/scan_tb.sv"):
        edit(copy, bench, r"^(\s*)fitter dut \(", rf"\g<1>{args.top} dut (", 1)
    edit(copy, "tb/scan/scan_tb.sv", r"^(\s*)fitter_lane dut \(", rf"\g<1>{args.lane} dut (", 1)

    # Design files of both levels
    cases = final + "/tests/cases"
    derive_design("design.json", os.path.join(copy, "design.json"), final, folders,
                  args.top, args.lane, "fitter_lane", f"flow/{args.top}/config.mk", cases)
    os.makedirs(os.path.join(copy, "designs"), exist_ok=True)
    derive_design("designs/fitter_lane.json", os.path.join(copy, "designs", f"{args.lane}.json"), final, folders,
                  args.lane, args.lane, "fitter_lane", f"flow/{args.lane}/config.mk", cases)
    os.remove(os.path.join(copy, "designs", "fitter_lane.json"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
