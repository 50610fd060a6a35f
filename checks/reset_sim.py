#!/usr/bin/env python3
"""Reset a design from all-X in four states and check that no control output is unknown afterwards."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

TOP = "reset_tb"
CONTROL_OUTPUTS = [f"row{lane}_tready" for lane in range(4)] + [f"engine{port}_tvalid" for port in range(4)] \
    + [f"engine{port}_tuser" for port in range(4)] + ["reg_ack"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default=str(pathlib.Path(__file__).with_name("reset_tb.sv")))
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""),
                        help="simulator command with {files} and {top}")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg of the run, such as +one_edge")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    if "{files}" not in args.simulate or "{top}" not in args.simulate:
        fail("the simulator command needs {files} and {top}")
    for path in [*args.sources, args.bench]:
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in [*args.sources, args.bench]))
    log = work / "reset.log"
    command = shlex.split(args.simulate.format(files=files.resolve(), top=TOP)) + args.plusarg
    with log.open("w") as output:
        result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{args.label}: the simulator exited with {result.returncode}, see {log}")

    seen = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"RESET (\w+) (\d+) (\d+) ([\d.]+) ([01xz]+)", line.strip())
        if match:
            seen[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)), match.group(5))
        elif line.strip() == "RESET DONE":
            done = True
    if not done or sorted(seen) != sorted(CONTROL_OUTPUTS):
        fail(f"{args.label}: the run did not report every control output, see {log}")

    failures = 0
    for name in CONTROL_OUTPUTS:
        count, while_valid, first, last = seen[name]
        if count:
            qualifier = f", {while_valid} of them with tvalid not low" if "tuser" in name else ""
            print(f"FAIL {args.label} {name}: unknown in {count} samples after reset{qualifier}, first at {first:.3f} ns")
            failures += 1
        else:
            print(f"PASS {args.label} {name}: known after reset, last value {last[-2:] if 'tuser' in name else last[-1]}")
    print(f"{args.label}: {failures} of {len(CONTROL_OUTPUTS)} control outputs unknown after reset")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
