#!/usr/bin/env python3
# ---------------------------------------------------------------
# drop_ports.py : turn output ports of a netlist into wires
# ---------------------------------------------------------------
import argparse
import re
import sys


def fail(message):
    sys.exit(f"drop_ports: {message}")


def drop_port(body, top, port):
    header_end = body.index(");") + 2
    header = body[:header_end]
    header, count = re.subn(rf"(?<![\w$\\]){re.escape(port)}(?![\w$])\s*(,\s*)?", "", header)
    if count != 1:
        fail(f"port {port} appears {count} times in the header of {top}")
    header = re.sub(r",(\s*)\)", r"\1)", header)

    rest = body[header_end:]
    output = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    matches = output.findall(rest)
    if len(matches) != 1:
        fail(f"{top} declares output {port} {len(matches)} times")
    wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
    if wire.search(rest):
        rest = output.sub("", rest, count=1)
    else:
        rest = output.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire ', '')}{port};", rest, count=1)
    return header + rest


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start = re.compile(rf"^\s*module\s+{re.escape(arguments.top)}\s*\(", re.M)
    found = list(start.finditer(text))
    if len(found) != 1:
        fail(f"module {arguments.top} found {len(found)} times in {arguments.netlist}")
    begin = found[0].start()
    end = text.index("endmodule", begin)

    body = text[begin:end]
    for port in arguments.port:
        body = drop_port(body, arguments.top, port)

    with open(arguments.output, "w") as stream:
        stream.write(text[:begin] + body + text[end:])


if __name__ == "__main__":
    main()
