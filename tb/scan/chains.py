#!/usr/bin/env python3
# ---------------------------------------------------------------
# chains.py : chain lengths and a cut chain for the scan bench
# ---------------------------------------------------------------
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"length": int(words[5]), "clock": words[4], "flops": []}
            elif current is None:
                sys.exit("chains.py: %s: flop before the first chain" % path)
            else:
                chains[current]["flops"].append(words[0])
    if not chains:
        sys.exit("chains.py: %s holds no chain" % path)
    for number, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            sys.exit("chains.py: %s: chain %d lists %d flops for a length of %d"
                     % (path, number, len(chain["flops"]), chain["length"]))
    return chains


def lengths(args):
    # Lane chains first, as many a lane as the lane has, then the level's
    # own chains
    lane = read_chains(args.lane)
    found = {}
    if args.top is None:
        found = {number: chain["length"] for number, chain in lane.items()}
    else:
        for index in range(args.lanes):
            for number, chain in lane.items():
                found[len(lane) * index + number] = chain["length"]
        for number, chain in read_chains(args.top).items():
            if number in found:
                sys.exit("chains.py: chain %d is both a lane's and the top's" % number)
            found[number] = chain["length"]
    if sorted(found) != list(range(len(found))):
        sys.exit("chains.py: the chains are not numbered from 0 without gaps: %s" % sorted(found))
    print(" ".join("+length%d=%d" % (number, found[number]) for number in sorted(found)))


def cut(args):
    # The scan input of one flop is tied low in a copy of the netlist
    chains = read_chains(args.chains)
    if args.chain not in chains:
        sys.exit("chains.py: no chain %d" % args.chain)
    flops = chains[args.chain]["flops"]
    position = len(flops) // 2 if args.position is None else args.position
    name = flops[position].replace("\\", "")
    with open(args.netlist) as handle:
        text = handle.read()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        match = re.search(r"\b%s\s*\(" % re.escape(name), text)
        start = match.start() if match else -1
    else:
        start = text.find("\\%s " % name)
    if start < 0:
        sys.exit("chains.py: %s is not in %s" % (name, args.netlist))
    end = text.index(");", start)
    instance, count = re.subn(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit("chains.py: %s has %d SCD pins" % (name, count))
    with open(args.output, "w") as handle:
        handle.write(text[:start] + instance + text[end:])
    print("chains.py: chain %d cut ahead of flop %d of %d, %s" % (args.chain, position, len(flops), name))


def main():
    parser = argparse.ArgumentParser(description="chain lengths and a cut chain for the scan bench")
    commands = parser.add_subparsers(dest="command", required=True)
    parser_lengths = commands.add_parser("lengths")
    parser_lengths.add_argument("--lane", required=True)
    parser_lengths.add_argument("--top")
    parser_lengths.add_argument("--lanes", type=int, default=0)
    parser_cut = commands.add_parser("cut")
    parser_cut.add_argument("--netlist", required=True)
    parser_cut.add_argument("--chains", required=True)
    parser_cut.add_argument("--chain", type=int, required=True)
    parser_cut.add_argument("--position", type=int)
    parser_cut.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "lengths":
        lengths(args)
    else:
        cut(args)


if __name__ == "__main__":
    main()
