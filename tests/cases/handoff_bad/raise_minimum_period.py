#!/usr/bin/env python3
"""Set the minimum_period arc of one clock pin of a Liberty timing view."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="Liberty view to read")
    parser.add_argument("bad", help="Liberty view to write")
    parser.add_argument("pin", help="clock pin whose minimum period is set")
    parser.add_argument("period", type=float, help="minimum period to write, in the view's time unit")
    args = parser.parse_args()

    with open(args.good) as handle:
        text = handle.read()

    # The pin's group runs to the next pin group; its minimum_period
    # timing group holds a rise and a fall constraint of one value each
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"no pin {args.pin} in {args.good}")
    end = text.find("pin(", start + 4)
    end = len(text) if end < 0 else end
    group = text[start:end]
    at = group.find("timing_type : minimum_period;")
    if at < 0:
        raise SystemExit(f"no minimum_period arc on {args.pin} in {args.good}")
    head, tail = group[:at], group[at:]
    tail, count = re.subn(r'values\("[-0-9.eE+]+"\)', f'values("{args.period:.5f}")', tail, count=2)
    if count != 2:
        raise SystemExit(f"expected a rise and a fall value on {args.pin}, found {count}")
    with open(args.bad, "w") as handle:
        handle.write(text[:start] + head + tail + text[end:])
    print(f"set the minimum period of {args.pin} to {args.period} in {args.bad}")


if __name__ == "__main__":
    main()
