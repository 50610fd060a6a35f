#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and compare each chain with the chain list."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CHAINS = 17
FLUSH_CYCLES = 1200
TOP = "scan_shift_tb"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, clock, position, inverted, instance = int(fields[0]), fields[1], int(fields[2]), int(fields[3]), fields[4]
        chains.setdefault(chain, []).append((position, clock, inverted, instance))
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(flops) - 1}")
    return chains


def run_simulation(args, work):
    files = work / "files.f"
    sources = [args.cells, *args.macro_models, args.netlist, args.bench]
    files.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in sources))
    command = shlex.split(args.simulate.format(files=files.resolve(), top=TOP))
    log = work / "shift.log"
    with log.open("w") as output:
        result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode}, see {log}")
    inputs = []
    outputs = []
    done = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01xz]+) ([01xz]+)", line.strip())
        if match:
            if int(match.group(1)) != len(inputs) or len(match.group(2)) != CHAINS or len(match.group(3)) != CHAINS:
                fail(f"{log}: out of order or short line: {line}")
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or not inputs:
        fail(f"{log}: the shift run did not finish")
    return inputs, outputs


def measure(inputs, outputs, chain):
    sent = [int(row[chain]) for row in inputs]
    seen = [row[chain] for row in outputs]
    cycles = len(sent)
    unknown = [cycle for cycle in range(FLUSH_CYCLES, cycles) if seen[cycle] not in "01"]
    if unknown:
        return None, None, f"scan_out unknown at cycle {unknown[0]} after the flush"
    matches = []
    for length in range(1, FLUSH_CYCLES):
        for inversion in (0, 1):
            if all(int(seen[cycle]) == (sent[cycle - length] if cycle >= length else 0) ^ inversion
                   for cycle in range(FLUSH_CYCLES, cycles)):
                matches.append((length, inversion))
    if len(matches) != 1:
        return None, None, f"{len(matches)} lengths fit the pattern at scan_out"
    return matches[0][0], matches[0][1], ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", default=str(pathlib.Path(__file__).with_name("scan_shift_tb.sv")))
    parser.add_argument("--work", required=True)
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare flip-flops, which no chain holds")
    parser.add_argument("--spares-used", help="list of the spares that a metal change put to use, second column")
    parser.add_argument("--simulate", default=os.environ.get("CHECK_SIMULATE", ""),
                        help="simulator command with {files} and {top}")
    args = parser.parse_args()
    if "{files}" not in args.simulate or "{top}" not in args.simulate:
        fail("the simulator command needs {files} and {top}")
    for path in [args.netlist, args.chains, args.cells, args.bench, *args.macro_models]:
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")

    netlist_text = pathlib.Path(args.netlist).read_text()
    if not re.search(rf"input \[{CHAINS - 1}:0\] scan_in;", netlist_text):
        fail(f"{args.netlist} has no {CHAINS}-bit scan_in")
    listed = read_chain_list(pathlib.Path(args.chains))
    if sorted(listed) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(listed)}, not 0 to {CHAINS - 1}")
    scan_flops = set(re.findall(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", netlist_text, flags=re.M))
    used = set()
    if args.spares_used:
        if not pathlib.Path(args.spares_used).is_file():
            fail(f"missing {args.spares_used}")
        used = {line.split()[1] for line in pathlib.Path(args.spares_used).read_text().splitlines()
                if line.strip() and not line.startswith("#")}
        if not used:
            fail(f"{args.spares_used} lists no spare")
    if args.spare_prefix:
        scan_flops = {flop for flop in scan_flops if not flop.startswith(args.spare_prefix) or flop in used}
    listed_flops = {flop[3] for flops in listed.values() for flop in flops}
    if listed_flops != scan_flops:
        fail(f"{args.chains} and {args.netlist} disagree: {len(listed_flops - scan_flops)} listed flip-flops "
             f"not in the netlist, {len(scan_flops - listed_flops)} scan flip-flops not listed")
    if max(len(flops) for flops in listed.values()) >= FLUSH_CYCLES:
        fail(f"a listed chain is longer than the flush of {FLUSH_CYCLES} cycles")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs, outputs = run_simulation(args, work)

    failures = 0
    for chain in range(CHAINS):
        flops = listed[chain]
        expected_length = len(flops)
        # the last flip-flop's QN drives scan_out, and shows the bit shifted in when it holds its complement
        expected_inversion = 1 - flops[-1][2]
        length, inversion, problem = measure(inputs, outputs, chain)
        if problem:
            print(f"FAIL chain {chain}: {problem}")
            failures += 1
        elif (length, inversion) != (expected_length, expected_inversion):
            print(f"FAIL chain {chain}: measured {length} flip-flops, inversion {inversion}; "
                  f"list gives {expected_length}, inversion {expected_inversion}")
            failures += 1
        else:
            print(f"PASS chain {chain}: {length} flip-flops, inversion {inversion}, as listed")
    print(f"{failures} of {CHAINS} chains failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
