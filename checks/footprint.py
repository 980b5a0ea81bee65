#!/usr/bin/env python3
"""Footprint check of lcal"""
# Seen to fail once: on a copy of the final DEF with llr_out[0]'s pin moved
# by one track, it named the pin and exited 1 (run X1).

import sys


def footprint(path):
    """Die, rows and pins of a DEF, each pin as its statement's lines"""
    die = None
    rows = []
    pins = {}
    order = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            stripped = line.strip()
            if in_pins:
                if stripped.startswith("END PINS"):
                    in_pins = False
                elif stripped.startswith("- "):
                    current = stripped.split()[1]
                    pins[current] = [stripped]
                    order.append(current)
                elif current is not None and stripped:
                    pins[current].append(stripped)
                continue
            if stripped.startswith("DIEAREA"):
                die = stripped
            elif stripped.startswith("ROW "):
                rows.append(stripped)
            elif stripped.startswith("PINS "):
                in_pins = True
    return die, rows, pins, order


def main():
    # Read the arguments: committed footprint, final DEF
    if len(sys.argv) != 3:
        sys.exit("footprint: expected FOOTPRINT_DEF FINAL_DEF")
    kept, final = sys.argv[1:]
    die_a, rows_a, pins_a, order_a = footprint(kept)
    die_b, rows_b, pins_b, order_b = footprint(final)
    failures = 0

    # Compare the die
    if die_a is None or die_a != die_b:
        print(f"FAIL die: {die_a} against {die_b}")
        failures += 1
    else:
        print(f"pass die: {die_a}")

    # Compare the rows, which give the core
    if not rows_a or sorted(rows_a) != sorted(rows_b):
        missing = len(set(rows_a) - set(rows_b))
        extra = len(set(rows_b) - set(rows_a))
        print(f"FAIL rows: {len(rows_a)} kept, {len(rows_b)} final, {missing} missing, {extra} new")
        failures += 1
    else:
        print(f"pass rows: {len(rows_a)} rows equal")

    # Compare every pin: name, net, direction, layer, shape, place and order
    moved = [name for name in order_a if pins_b.get(name) != pins_a[name]]
    added = [name for name in order_b if name not in pins_a]
    for name in (moved + added)[:5]:
        print(f"  {name}: {' '.join(pins_a.get(name, ['absent']))} against {' '.join(pins_b.get(name, ['absent']))}")
    if not pins_a or moved or added:
        print(f"FAIL pins: {len(moved)} changed or missing, {len(added)} new, of {len(pins_a)}")
        failures += 1
    else:
        print(f"pass pins: {len(pins_a)} pins equal in name, net, direction, layer, shape and place")
    if order_a != order_b:
        print("FAIL pin order differs")
        failures += 1
    else:
        print("pass pin order")

    if failures:
        print(f"footprint check: {failures} failed")
        sys.exit(1)
    print("footprint check: passed")


if __name__ == "__main__":
    main()
