#!/usr/bin/env python3
# Pin reference of a layout
#
# Usage: flow/pin_reference.py FINAL_DEF COMMIT > flow/pins_release_1_1.def
#
# Keeps the header, the outline and the pins of a final DEF, and nothing of
# its rows, cells or wiring.

import sys

def main():
    def_file, commit = sys.argv[1], sys.argv[2]
    with open(def_file) as source:
        lines = source.read().splitlines()

    # Take the header statements and the pin section
    kept = []
    in_pins = False
    for line in lines:
        if line.startswith("PINS "):
            in_pins = True
        if in_pins:
            kept.append(line)
            if line.startswith("END PINS"):
                in_pins = False
            continue
        if line.split(" ", 1)[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
            kept.append(line)
    if not any(line.startswith("DIEAREA") for line in kept) or not any(line.startswith("END PINS") for line in kept):
        sys.exit(f"{def_file}: no outline or no complete pin section")

    # Write the reference with its origin
    print(f"# Outline and pins of the final layout at commit {commit}, written by")
    print("# flow/pin_reference.py; do not edit")
    for line in kept:
        print(line)
    print("END DESIGN")
    pins = sum(1 for line in kept if line.lstrip().startswith("- "))
    print(f"pin reference: {pins} pins from {def_file}", file=sys.stderr)

main()
