import argparse
import re
import sys

CLASSES = [
    "input port to flip-flop D or macro",
    "input port to flip-flop SI",
    "flip-flop to macro",
    "flip-flop to flip-flop D, two gated branches",
    "flip-flop to flip-flop D, a free branch",
    "flip-flop to flip-flop SI (scan hop)",
    "flip-flop to output port",
]
BUFFER_HEADER = ["instance", "cell", "class", "area_um2", "delay_ps", "slack_ps", "endpoint"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = ["internal", "switching", "leakage", "total"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    sys.exit(f"hold_power: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_rows(path, header):
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path} does not end with a line break, so it may be cut short")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {line_number} has {len(fields)} fields, not {len(header)}")
        rows.append((f"{path} line {line_number}", fields))
    return rows


def read_buffers(path):
    buffers = {}
    for where, fields in read_rows(path, BUFFER_HEADER):
        instance, cell, path_class, area, delay = fields[:5]
        if path_class not in CLASSES:
            fail(f"{where}: unknown class '{path_class}'")
        if instance in buffers:
            fail(f"{where}: {instance} is listed twice")
        number(delay, where)
        buffers[instance] = (cell, path_class, number(area, where))
    if not buffers:
        fail(f"{path} lists no hold buffer")
    return buffers


def read_power(path):
    power = {}
    for where, fields in read_rows(path, POWER_HEADER):
        instance, cell = fields[:2]
        values = [number(text, where) for text in fields[2:]]
        if min(values) < 0:
            fail(f"{where}: negative power")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
            fail(f"{where}: internal, switching and leakage do not add up to the total")
        if instance in power:
            fail(f"{where}: {instance} is listed twice")
        power[instance] = (cell, values)
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--instances", required=True, type=int)
    arguments = parser.parse_args()

    buffers = read_buffers(arguments.buffers)
    power = read_power(arguments.power)
    if len(power) != arguments.instances:
        fail(f"{arguments.power} lists {len(power)} instances and the layout has {arguments.instances}")

    # each hold buffer by its class, with the power table's figures
    by_class = {name: {"count": 0, "area": 0.0, "cells": {}, "power": [0.0] * 4} for name in CLASSES}
    for instance, (cell, path_class, area) in buffers.items():
        if instance not in power:
            fail(f"hold buffer {instance} is missing from {arguments.power}")
        table_cell, values = power[instance]
        if table_cell != cell:
            fail(f"{instance} is a {cell} in the layout and a {table_cell} in {arguments.power}")
        entry = by_class[path_class]
        entry["count"] += 1
        entry["area"] += area
        entry["cells"][cell] = entry["cells"].get(cell, 0) + 1
        entry["power"] = [total + value for total, value in zip(entry["power"], values)]

    # standard cells for scale, without fillers, decaps, taps and macros
    standard = [0.0] * 4
    standard_count = 0
    physical_count = 0
    other_count = 0
    for cell, values in power.values():
        if not STANDARD_CELL.search(cell):
            other_count += 1
        elif PHYSICAL_CELL.match(cell):
            physical_count += 1
        else:
            standard_count += 1
            standard = [total + value for total, value in zip(standard, values)]
    if standard[3] <= 0:
        fail(f"{arguments.power} gives the standard cells no power")

    print(f"hold buffer power from {arguments.power}, in mW, with the area of each cell's outline in um2")
    print(f"{'buffers':<8} {'area':>9} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}  class")
    every = {"count": 0, "area": 0.0, "cells": {}, "power": [0.0] * 4}
    for name in CLASSES:
        entry = by_class[name]
        every["count"] += entry["count"]
        every["area"] += entry["area"]
        every["power"] = [total + value for total, value in zip(every["power"], entry["power"])]
        for cell, count in entry["cells"].items():
            every["cells"][cell] = every["cells"].get(cell, 0) + count
    for name, entry in [*by_class.items(), ("all classes", every)]:
        if entry["count"] == 0:
            print(f"{0:<8d} {'-':>9} {'-':>10} {'-':>10} {'-':>10} {'-':>10} {'-':>7}  {name}")
            continue
        internal, switching, leakage, total = (value * 1e3 for value in entry["power"])
        share = 100 * entry["power"][3] / standard[3]
        print(f"{entry['count']:<8d} {entry['area']:9.3f} {internal:10.5f} {switching:10.5f} {leakage:10.6f} "
              f"{total:10.5f} {share:6.2f}%  {name}")
    internal, switching, leakage, total = (value * 1e3 for value in standard)
    print(f"{standard_count:<8d} {'':9} {internal:10.5f} {switching:10.5f} {leakage:10.6f} {total:10.5f} "
          f"{100.0:6.2f}%  all standard cells ({physical_count} fillers, decaps and taps and {other_count} macros apart)")
    print()
    print("hold buffers by cell")
    for name, entry in [*by_class.items(), ("all classes", every)]:
        cells = ", ".join(f"{cell} {count}" for cell, count in sorted(entry["cells"].items()))
        print(f"{name}: {cells if cells else 'none'}")
    print("hold power reported")


if __name__ == "__main__":
    main()
