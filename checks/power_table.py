import argparse
import csv
import json
import os
import sys
import tomllib

MACRO_PREFIXES = ("fakeram", "fakeregfile")


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, instances_path):
        if not os.path.exists(path):
            raise ValueError(f"{folder}: {os.path.basename(path)} is missing")
    with open(report_path) as file:
        report = json.load(file)
    power = report["checks"].get("power")
    if power is None or power["status"] != "pass":
        raise ValueError(f"{folder}: no passed power check")
    figures = {name: figure["value"] for name, figure in power["figures"].items()}
    run = [item["text"] for item in power["items"] if item["name"] == "total"]
    if len(run) != 1:
        raise ValueError(f"{folder}: no total item")
    run += [note for note in power.get("notes", []) if note.startswith("activity is counted")]

    # the macros' own Liberty power, instance by instance
    liberty = {}
    with open(instances_path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"].startswith(MACRO_PREFIXES):
                entry = liberty.setdefault(row["cell"], [0, 0.0])
                entry[0] += 1
                entry[1] += 1000.0 * float(row["total_w"])
    if not liberty:
        raise ValueError(f"{folder}: no macro in instances.tsv")
    return "; ".join(run), figures, liberty


def main():
    parser = argparse.ArgumentParser(description="power of sign-off runs by group, in both accountings")
    parser.add_argument("--limits", required=True, help="limits file with the macros' full-rate figures in power.macro_mw")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as file:
        specified = tomllib.load(file).get("power", {}).get("macro_mw")
    if not specified:
        raise ValueError(f"{arguments.limits} has no power.macro_mw")

    rows = []
    for item in arguments.runs:
        label, folder = item.split("=", 1)
        text, figures, liberty = read_run(folder)
        cells = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
        macro_liberty = sum(power for _, power in liberty.values())
        macro_specified = sum(count * specified[cell] for cell, (count, _) in liberty.items())
        unexplained = figures["power_mw"] - cells - figures["macro_power_mw"] - figures["pad_power_mw"]
        if abs(figures["macro_power_mw"] - macro_liberty - macro_specified) > 0.05 or abs(unexplained) > 0.05:
            raise ValueError(f"{label}: the groups do not add up: macros {figures['macro_power_mw']:.2f} against"
                             f" {macro_liberty:.2f} + {macro_specified:.2f}, {unexplained:.2f} mW left over")
        rows.append((label, text, figures, cells, macro_liberty, macro_specified,
                     {cell: power / count for cell, (count, power) in liberty.items()}))

    print("power in mW at TT from the sign-off command's power check, over the time that each run's note gives")
    print(f"{'run':<12} {'clock':>7} {'seq':>7} {'comb':>7} {'cells':>7} {'mac_lib':>8} {'mac_spec':>8}"
          f" {'signoff':>8} {'spec':>7} {'time_ns':>8} {'energy_nj':>9}")
    for label, _, figures, cells, macro_liberty, macro_specified, _ in rows:
        print(f"{label:<12} {figures['clock_power_mw']:7.2f} {figures['sequential_power_mw']:7.2f}"
              f" {figures['combinational_power_mw']:7.2f} {cells:7.2f} {macro_liberty:8.2f} {macro_specified:8.2f}"
              f" {figures['power_mw']:8.2f} {cells + macro_specified:7.2f} {figures['workload_ns']:8.1f}"
              f" {figures['workload_energy_nj']:9.1f}")
    for label, text, _, _, _, _, each in rows:
        print(f"{label}: {text}; macro Liberty power each: "
              + ", ".join(f"{cell} {power:.2f}" for cell, power in sorted(each.items())))
    for title, value in (("as signed off", lambda row: row[2]["power_mw"]),
                         ("in standard cells", lambda row: row[3]),
                         ("in the specification's accounting", lambda row: row[3] + row[5])):
        peak = max(rows, key=value)
        print(f"highest {title}: {peak[0]} {value(peak):.2f} mW"
              + "".join(f", {row[0]} {value(peak) - value(row):.2f} below" for row in rows if row is not peak))
    return 0


if __name__ == "__main__":
    sys.exit(main())
