#!/usr/bin/env python3
"""Footprint DEF of a routed layout"""

import hashlib
import sys


def main():
    # Read the arguments: routed DEF, release name, output
    if len(sys.argv) != 4:
        sys.exit("write_footprint: expected ROUTED_DEF RELEASE OUTPUT")
    source, release, output = sys.argv[1:]
    with open(source, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256(data).hexdigest()
    lines = data.decode().splitlines()

    # Keep the header, die, rows and pins
    # Components, wires, vias and supply nets are left out: the footprint
    # is what the chip's floorplan depends on.
    kept = []
    in_pins = False
    pins = 0
    rows = 0
    for line in lines:
        word = line.split(" ", 1)[0]
        if in_pins:
            kept.append(line)
            if word == "END":
                in_pins = False
            elif line.lstrip().startswith("- "):
                pins += 1
            continue
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
            kept.append(line)
        elif word == "ROW":
            kept.append(line)
            rows += 1
        elif word == "PINS":
            kept.append(line)
            in_pins = True
    kept.append("END DESIGN")
    if pins == 0 or rows == 0:
        sys.exit(f"write_footprint: {source} gave {pins} pins and {rows} rows")

    # Write it with its origin
    with open(output, "w") as handle:
        handle.write(f"# Footprint of lcal {release}: die, rows and pins of its routed DEF.\n")
        handle.write(f"# Written by make footprint (flow/write_footprint.py) from the routed DEF of tag v1.0, sha256 {digest}.\n")
        handle.write("\n".join(kept) + "\n")
    print(f"write_footprint: {output}: {rows} rows, {pins} pins from {source}")


if __name__ == "__main__":
    main()
