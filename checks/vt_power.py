"""Power at TT of the standard cells by threshold-voltage flavour, from a sign-off power run.

usage: python3 checks/vt_power.py FOLDER
FOLDER is a sign-off run whose power check passed; its power/instances.tsv gives each instance's internal,
switching and leakage power in watts over the run's window. Cells are sorted by the flavour suffix of their
master (_SL, _L, _R); macros and any other master stop the script, as does a file that can't be read.
"""
import csv
import json
import os
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACRO_PREFIXES = ("fakeram", "fakeregfile")
FIELDS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    folder = sys.argv[1]
    with open(os.path.join(folder, "report.json")) as file:
        power = json.load(file)["checks"].get("power")
    if power is None or power["status"] != "pass":
        print(f"FAIL vt power: {folder} has no passed power check")
        return 1
    sums = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as file:
        reader = csv.DictReader(file, delimiter="\t")
        if tuple(reader.fieldnames or ()) != FIELDS:
            print(f"FAIL vt power: unexpected columns {reader.fieldnames}")
            return 1
        for row in reader:
            cell = row["cell"]
            if cell.startswith(MACRO_PREFIXES):
                continue
            suffix = cell.rsplit("_", 1)[-1]
            if suffix not in FLAVOURS or "_ASAP7_" not in cell:
                print(f"FAIL vt power: {row['instance']} has master {cell} of no known flavour")
                return 1
            entry = sums.setdefault(FLAVOURS[suffix], [0, 0, 0.0, 0.0, 0.0])
            entry[0] += 1
            # fill, decap and tap cells draw nothing in the report; 'counted' leaves them out
            if float(row["total_w"]) > 0.0:
                entry[1] += 1
            entry[2] += 1000.0 * (float(row["internal_w"]) + float(row["switching_w"]))
            entry[3] += 1000.0 * float(row["leakage_w"])
            entry[4] += 1000.0 * float(row["total_w"])
    if "SLVT" not in sums:
        print("FAIL vt power: no SLVT cell found")
        return 1
    total = sum(entry[4] for entry in sums.values())
    leakage = sum(entry[3] for entry in sums.values())
    print(f"standard cell power at TT by flavour, {folder}")
    print(f"{'flavour':<8} {'instances':>9} {'counted':>8} {'dynamic_mw':>10} {'leakage_mw':>10} {'total_mw':>9} {'share':>6} {'leak_share':>10}")
    for name in ("SLVT", "LVT", "RVT"):
        if name in sums:
            count, drawing, dynamic, leak, whole = sums[name]
            print(f"{name:<8} {count:9d} {drawing:8d} {dynamic:10.3f} {leak:10.3f} {whole:9.3f} {100 * whole / total:5.1f}% {100 * leak / leakage:9.1f}%")
    print(f"{'all':<8} {sum(e[0] for e in sums.values()):9d} {sum(e[1] for e in sums.values()):8d}"
          f" {sum(e[2] for e in sums.values()):10.3f} {leakage:10.3f} {total:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
