#!/usr/bin/env python3
# ---------------------------------------------------------------
# rename_instance.py : copy a netlist with one register renamed
# ---------------------------------------------------------------
# The checker takes a register's name as its first guess of the
# register's partner in the reference. A register that keeps an RTL
# name but no longer holds that RTL register's value (such as the base
# register of result bit 62 in the respin, the twin of the spare flop
# that drives the port) misleads that guess. The copy differs from the
# netlist in that one instance name only, which carries no function;
# the script checks this on the copy it writes.
import argparse
import re
import sys


def fail(message):
    sys.exit(f"rename_instance: {message}")


def instance_pattern(register):
    # An instance line: cell, name (escaped or plain, with an optional
    # $-suffix of synthesis), then its pin list
    name = re.escape(register)
    return re.compile(rf"^(\s*[\w$]+\s+)(\\?{name}(?:\$\S*)?)(\s+\()")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one register instance renamed.")
    parser.add_argument("--register", required=True,
                        help="RTL name of the register; the instance is that name with an optional $-suffix")
    parser.add_argument("--into", required=True, help="new instance name, written as an escaped identifier")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[\w/\[\].]+", arguments.into):
        fail(f"new name {arguments.into} holds characters other than letters, digits, _ / [ ] .")

    lines = open(arguments.netlist).read().split("\n")
    pattern = instance_pattern(arguments.register)
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        fail(f"{len(found)} instances of register {arguments.register} in {arguments.netlist}, expected 1")

    new_name = "\\" + arguments.into
    if any(re.search(rf"(?<![\w\\/]){re.escape(new_name)}(?=\s)", line) for line in lines) \
            or any(re.search(rf"(?<![\w\\/$]){re.escape(arguments.into)}(?![\w\[$])", line) for line in lines):
        fail(f"the name {arguments.into} is already in {arguments.netlist}")

    index = found[0]
    old_name = pattern.match(lines[index]).group(2)
    copy = list(lines)
    copy[index] = pattern.sub(lambda match: match.group(1) + new_name + match.group(3), lines[index], count=1)

    # The copy has to differ in that one line, and there in the name only
    changed = [number for number, (old, new) in enumerate(zip(lines, copy)) if old != new]
    if len(copy) != len(lines) or changed != [index]:
        fail(f"the copy differs in lines {changed}, expected only line {index + 1}")
    if copy[index].replace(new_name, old_name, 1) != lines[index]:
        fail(f"line {index + 1} differs in more than the instance name")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(copy))
    print(f"rename_instance: line {index + 1}, {old_name} renamed {new_name}, no other line changed")


if __name__ == "__main__":
    main()
