#!/usr/bin/env python3
# ---------------------------------------------------------------
# respin_design.py : design files of patched source copies
# ---------------------------------------------------------------

import argparse
import json
import sys


def moved(path, folders, prefix):
    if path.split("/")[0] in folders:
        return prefix + "/" + path
    return path


def relocate(design, folders, prefix):
    """Paths under the copied folders point into the copy."""
    design["files"] = [moved(path, folders, prefix) for path in design["files"]]
    design["inc"] = [moved(path, folders, prefix) for path in design["inc"]]
    if design.get("model"):
        design["model"] = moved(design["model"], folders, prefix)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, folders, prefix) for path in bench[key]]
    return design


def main():
    parser = argparse.ArgumentParser(description="Write the design file of a patched copy of the sources.")
    parser.add_argument("source", help="design file of the base")
    parser.add_argument("output", help="design file to write")
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project root")
    parser.add_argument("--folders", nargs="+", required=True, help="folders that the copy replaces")
    parser.add_argument("--cases", help="case folder that every bench run reads")
    parser.add_argument("--runs", nargs="+", help="bench runs that replace the base's")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)
    relocate(design, set(arguments.folders), arguments.copy.rstrip("/"))

    bench = design["bench"]
    if arguments.runs:
        bench["plusargs"] = list(arguments.runs)
    if arguments.cases:
        bench["plusargs"] = ["%s +cases=%s" % (entry, arguments.cases) for entry in bench["plusargs"]]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
