import argparse
import fnmatch
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def blocks(text, start):
    """The body of the brace block that opens at or after start, and where it ends."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index], index + 1
    raise ValueError("unbalanced braces")


def arcs(path, patterns):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", text):
        name = match.group(1).replace("\\", "")
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        body, _ = blocks(text, match.start())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group, _ = blocks(body, timing.start())
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", group)
            for table in TABLES:
                table_match = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{", group)
                if not table_match:
                    continue
                table_body, _ = blocks(group, table_match.start())
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    fail(f"{path}: {name} {table} has no values")
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                key = (name, related.group(1) if related else "-", kind.group(1) if kind else "combinational", table)
                found[key] = max(numbers)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", action="append", required=True, dest="pins", help="a pin name pattern, once for each")
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    base = arcs(args.base, args.pins)
    changed = arcs(args.changed, args.pins)
    if not base:
        fail(f"{args.base}: no arc on pins {' '.join(args.pins)}")
    if set(base) != set(changed):
        fail(f"the arcs differ: {len(set(base) - set(changed))} only in the base, {len(set(changed) - set(base))} only in the change")
    print("pin related_pin timing_type table base_max changed_max difference")
    worst = 0.0
    for key in sorted(base):
        difference = changed[key] - base[key]
        worst = max(worst, abs(difference))
        print(f"{' '.join(key)} {base[key]:.5f} {changed[key]:.5f} {difference:+.5f}")
    print(f"{len(base)} arcs on the same pins; largest difference {worst:.5f} in the library's time unit")


if __name__ == "__main__":
    main()
