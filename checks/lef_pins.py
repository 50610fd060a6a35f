#!/usr/bin/env python3
"""Compare the size and every pin of two abstracts of one block, or, with --order, the pins' edges and their
order along each edge, for a part of another outline."""
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.findall(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if len(size) != 1 or not pins:
        print(f"FAIL lef pins: {path} has {len(size)} sizes and {len(pins)} pins")
        sys.exit(1)
    return size[0], pins


def edges(size, pins):
    """each edge's pins in order: west and east from north to south, south and north from west to east"""
    width, height = (float(value) for value in re.match(r"([0-9.]+)\s+BY\s+([0-9.]+)", size).groups())
    found = {"west": [], "east": [], "south": [], "north": []}
    for name, body in pins.items():
        # supply pins are the grid's straps, not edge pins
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", body)
        if not rect:
            raise ValueError(f"pin {name} has no rectangle")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if x0 <= 0.0:
            found["west"].append((-y, name))
        elif x1 >= width:
            found["east"].append((-y, name))
        elif y0 <= 0.0:
            found["south"].append((x, name))
        elif y1 >= height:
            found["north"].append((x, name))
        else:
            raise ValueError(f"pin {name} at ({x:g}, {y:g}) lies on no edge")
    return {edge: [name for _, name in sorted(places)] for edge, places in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--order", action="store_true", help="compare edges and order, not places")
    args = parser.parse_args()
    base_size, base_pins = read_abstract(args.base)
    size, pins = read_abstract(args.changed)
    faults = []
    if args.order:
        if set(pins) != set(base_pins):
            faults.append(f"pins {sorted(set(pins) ^ set(base_pins))[:10]} in one abstract only")
        base_edges, changed_edges = edges(base_size, base_pins), edges(size, pins)
        for edge in base_edges:
            if changed_edges[edge] != base_edges[edge]:
                moved = [name for name, base in zip(changed_edges[edge], base_edges[edge]) if name != base]
                faults.append(f"{edge} edge: {len(changed_edges[edge])} pins against {len(base_edges[edge])},"
                              f" first out of order {moved[:3]}")
        if faults:
            print(f"FAIL lef pin order: {len(faults)} differences: " + "; ".join(faults))
            sys.exit(1)
        counts = ", ".join(f"{len(names)} {edge}" for edge, names in changed_edges.items())
        print(f"PASS lef pin order: size {size}, pins by edge ({counts}) in the order of {args.base}")
        return
    if size != base_size:
        faults.append(f"size {size}, was {base_size}")
    for name in sorted(set(base_pins) - set(pins)):
        faults.append(f"pin {name} lost")
    for name in sorted(set(pins) - set(base_pins)):
        faults.append(f"pin {name} added")
    for name in sorted(set(pins) & set(base_pins)):
        if pins[name] != base_pins[name]:
            faults.append(f"pin {name} differs")
    if faults:
        print(f"FAIL lef pins: {len(faults)} differences: " + "; ".join(faults[:10]))
        sys.exit(1)
    print(f"PASS lef pins: size {size} and all {len(pins)} pins equal to {args.base}")


if __name__ == "__main__":
    main()
