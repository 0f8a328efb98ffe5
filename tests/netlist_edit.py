#!/usr/bin/env python3
# ---------------------------------------------------------------
# netlist_edit.py : pin connections rewritten in a netlist copy
# ---------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\S+) (\\\S+ |[A-Za-z_][\w$]*) ?\(', re.M)
SIMPLE   = re.compile(r'^[A-Za-z_][\w$]*(\[\d+\])?$')


def verilog_name(name):
    return name if SIMPLE.match(name) else '\\' + name + ' '


def read_rules(paths):
    """(instance, pin, net) a line; a later rule for the same pin wins."""
    rules = {}
    for path in paths:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split('#', 1)[0].split()
                if not words:
                    continue
                if len(words) != 3:
                    raise SystemExit(f'netlist_edit: {path}:{number}: expected instance, pin and net')
                rules[(words[0], words[1])] = words[2]
    return rules


def main():
    parser = argparse.ArgumentParser(description='pin connections rewritten in a netlist copy')
    parser.add_argument('--input', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--rules', nargs='+', required=True)
    args = parser.parse_args()

    rules = read_rules(args.rules)
    with open(args.input) as text:
        content = text.read()

    # Statement of every instance, from its name to its semicolon
    spans = {}
    for match in INSTANCE.finditer(content):
        name = match.group(2).strip()
        name = name[1:] if name.startswith('\\') else name
        spans[name] = (match.start(), content.index(';', match.end()))
    if not spans:
        raise SystemExit(f'netlist_edit: {args.input} holds no instances')

    by_instance = {}
    for (instance, pin), net in rules.items():
        if instance not in spans:
            raise SystemExit(f'netlist_edit: no instance {instance}')
        by_instance.setdefault(instance, []).append((pin, net))

    # Edits from the end of the file, so that earlier spans stay valid
    for instance in sorted(by_instance, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[instance]
        statement = content[start:end]
        for pin, net in by_instance[instance]:
            connection = re.compile(r'\.%s\((?:[^()]*)\)' % re.escape(pin))
            replacement = f'.{pin}({verilog_name(net)})'
            if connection.search(statement):
                statement = connection.sub(lambda _: replacement, statement, count=1)
            else:
                opening = statement.index('(')
                statement = statement[:opening + 1] + replacement + ',\n    ' + statement[opening + 1:]
        content = content[:start] + statement + content[end:]

    # New nets declared ahead of the first instance
    declared = set(re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$]+)', content, re.M))
    declared = {name[1:] if name.startswith('\\') else name for name in declared}
    ports = set(re.findall(r'^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w$]+)', content, re.M))
    new = sorted({net for net in rules.values() if net.split('[')[0] not in declared | ports})
    first = INSTANCE.search(content).start()
    content = content[:first] + ''.join(f' wire {verilog_name(net).rstrip()} ;\n' for net in new) + content[first:]

    with open(args.output, 'w') as output:
        output.write(content)
    print(f'netlist_edit: {len(rules)} connections on {len(by_instance)} instances, {len(new)} new nets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
