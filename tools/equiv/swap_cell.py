#!/usr/bin/env python3
# ---------------------------------------------------------------
# swap_cell.py : copy of a netlist with one cell of another type
# ---------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the first matching instance given another cell.")
    parser.add_argument("--cell", required=True, help="cell type to replace")
    parser.add_argument("--into", required=True, help="cell type with the same pins")
    parser.add_argument("--within", required=True, help="start of the instance name")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instance = re.compile(rf"^(\s*){re.escape(arguments.cell)}(\s+\\?{re.escape(arguments.within)}\S*)", re.M)
    found = instance.search(text)
    if not found:
        sys.exit(f"swap_cell: no {arguments.cell} named {arguments.within}* in {arguments.netlist}")

    changed = found.group(1) + arguments.into + found.group(2)
    with open(arguments.output, "w") as stream:
        stream.write(text[:found.start()] + changed + text[found.end():])
    print(f"{found.group(2).strip()}: {arguments.cell} -> {arguments.into}")


if __name__ == "__main__":
    main()
