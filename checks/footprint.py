#!/usr/bin/env python3
"""Footprint check of lcal"""
# Seen to fail once: on a copy of the final DEF with llr_out[0]'s pin moved
# by one track, it named the pin and exited 1 (run X2).

import re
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


def edge_orders(die, pins):
    """Pin names along each edge of the die, in the order of their places"""
    numbers = re.findall(r"-?\d+", die or "")
    width, height = (int(numbers[2]), int(numbers[3])) if len(numbers) >= 4 else (0, 0)
    edges = {}
    for name, lines in pins.items():
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", " ".join(lines))
        if place is None:
            edges.setdefault("unplaced", []).append((0, name))
            continue
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        edges.setdefault(edge, []).append((along, name))
    return {edge: [name for along, name in sorted(entries)] for edge, entries in edges.items()}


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
    # Compare the pin order along each edge
    orders_a = edge_orders(die_a, pins_a)
    orders_b = edge_orders(die_b, pins_b)
    if orders_a != orders_b:
        print("FAIL pin order differs along an edge")
        failures += 1
    else:
        counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(orders_a.items()))
        print(f"pass pin order along each edge ({counts})")

    if failures:
        print(f"footprint check: {failures} failed")
        sys.exit(1)
    print("footprint check: passed")


if __name__ == "__main__":
    main()
