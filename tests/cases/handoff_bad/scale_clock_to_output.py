#!/usr/bin/env python3
"""Scale every clock-to-output arc of a Liberty timing view."""

import argparse
import re

TABLE = re.compile(r"((?:cell_rise|cell_fall)\s*\(\w*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def scale_group(text, factor):
    """Scale the delay tables of one timing group."""
    def scale_table(match):
        values = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.2f}", match.group(2))
        return match.group(1) + values + match.group(3)
    return TABLE.sub(scale_table, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="Liberty view to read")
    parser.add_argument("bad", help="Liberty view to write")
    parser.add_argument("factor", type=float, help="factor on every clock-to-output delay")
    args = parser.parse_args()

    with open(args.good) as handle:
        lines = handle.read().split("\n")

    # Collect each timing group whole, since its tables hold braces of their own
    out = []
    group = []
    depth = 0
    scaled = 0
    for line in lines:
        if not group and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = [line]
            depth = line.count("{") - line.count("}")
            continue
        if group:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                text = "\n".join(group)
                if re.search(r"timing_type\s*:\s*rising_edge\s*;", text):
                    text = scale_group(text, args.factor)
                    scaled += 1
                out.append(text)
                group = []
            continue
        out.append(line)

    if scaled == 0:
        raise SystemExit(f"no clock-to-output arcs in {args.good}")
    with open(args.bad, "w") as handle:
        handle.write("\n".join(out))
    print(f"scaled {scaled} clock-to-output arcs of {args.good} by {args.factor}, wrote {args.bad}")


if __name__ == "__main__":
    main()
