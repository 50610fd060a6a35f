#!/usr/bin/env python3
"""Compare the size and every pin of two abstracts of one block."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()
    base_size, base_pins = read_abstract(args.base)
    size, pins = read_abstract(args.changed)
    faults = []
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
