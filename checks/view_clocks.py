import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="core clock period and crossing bounds of handed-off constraints")
    parser.add_argument("--design", required=True, help="design description with the core clock's period")
    parser.add_argument("--func", nargs="+", default=[], help="standalone constraints of the functional mode")
    parser.add_argument("--other", nargs="*", default=[], help="standalone constraints of other modes")
    arguments = parser.parse_args()

    with open(arguments.design) as file:
        clocks = [clock for clock in json.load(file)["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        print(f"FAIL view clocks: {arguments.design} has no single clk entry")
        return 1
    period_ps = round(clocks[0]["period_ns"] * 1000)

    failures = 0
    for path in arguments.func + arguments.other:
        with open(path) as file:
            text = file.read()
        periods = re.findall(r"^create_clock -name clk -period (\S+) ", text, re.M)
        bounds = re.findall(r"^set_max_delay (\S+) -ignore_clock_latency ", text, re.M)
        if len(periods) != 1 or len(bounds) != 2:
            print(f"FAIL view clocks: {path} has {len(periods)} clk definitions and {len(bounds)} crossing bounds")
            failures += 1
            continue
        if path in arguments.func and round(float(periods[0])) != period_ps:
            print(f"FAIL view clocks: {path} gives clk a period of {periods[0]} ps, not {period_ps}")
            failures += 1
        if any(round(float(bound)) != period_ps for bound in bounds):
            print(f"FAIL view clocks: {path} bounds the crossings at {', '.join(bounds)} ps, not one core period of {period_ps}")
            failures += 1
    if failures:
        return 1
    print(f"PASS view clocks: clk at {period_ps} ps in {len(arguments.func)} functional files, crossings bounded at "
          f"{period_ps} ps in all {len(arguments.func) + len(arguments.other)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
