#!/usr/bin/env python3
"""Swap the scan inputs of two neighbouring flops in a netlist copy."""

import argparse
import re
import sys


def verilog_name(odb_name):
    """Turn a database instance name into the netlist's escaped identifier."""
    return "\\" + odb_name.replace("\\", "") + " "


def chain_flops(chains_file, chain):
    """Read the flops of one chain, in shift order."""
    flops = []
    current = None
    with open(chains_file) as lines:
        for line in lines:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif current == chain and line.startswith("  "):
                flops.append(line.strip())
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if args.position + 1 >= len(flops):
        sys.exit(f"chain {args.chain} has only {len(flops)} flops")
    first = verilog_name(flops[args.position])
    second = verilog_name(flops[args.position + 1])
    with open(args.netlist) as source:
        text = source.read()

    # Find the SI connection of each flop
    spans = []
    for name in (first, second):
        start = text.find(" " + name)
        if start < 0:
            sys.exit(f"{name.strip()} is not in {args.netlist}")
        end = text.find(";", start)
        match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
        if match is None:
            sys.exit(f"{name.strip()} has no SI connection")
        spans.append(match)

    # Swap them in one pass over the text
    first_match, second_match = sorted(spans, key=lambda match: match.start())
    text = (text[:first_match.start(1)] + second_match.group(1)
            + text[first_match.end(1):second_match.start(1)] + first_match.group(1)
            + text[second_match.end(1):])
    with open(args.output, "w") as target:
        target.write(text)
    print(f"swapped the SI nets of chain {args.chain} flops {args.position} and "
          f"{args.position + 1}: {first.strip()} and {second.strip()}")


if __name__ == "__main__":
    main()
