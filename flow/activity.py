#!/usr/bin/env python3
"""Activity of the routed netlist in SAIF, over a window of core cycles of one testbench run."""

import argparse
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
DUT = "dut"
RUN_SECONDS = 3600
ENABLES = {"fakeram7_256x256": ["ce_in"], "fakeram7_64x256": ["ce_in"], "fakeregfile_128x64": ["ren_in", "wen_in"]}
STATES = ["T0", "T1", "TX", "TC"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def netlist_name(name):
    return name[1:] if name.startswith("\\") else name


# saif

def parse_saif(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path}: missing or empty")
    text = path.read_text()
    stack = [[]]
    for match in re.finditer(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+|\S', text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: unbalanced parenthesis at offset {match.start()}")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        fail(f"{path}: not one SAIFILE form")
    return stack[0][0]


def header_value(tree, key, path):
    for item in tree[1:]:
        if isinstance(item, list) and item[:1] == [key]:
            return item[1:]
    fail(f"{path}: no {key}")


def net_counts(tree, path):
    counts = {}

    def walk(form, scope):
        for item in form:
            if not isinstance(item, list):
                continue
            if item[:1] == ["INSTANCE"]:
                walk(item[2:], scope + (unescape(item[1]),))
            elif item[:1] == ["NET"]:
                for net in item[1:]:
                    values = {state[0]: state[1] for state in net[1:] if isinstance(state, list) and len(state) == 2}
                    if not isinstance(net, list) or isinstance(net[0], list) or sorted(values) != sorted(STATES) \
                            or not all(value.isdigit() for value in values.values()):
                        fail(f"{path}: unparsed net in {'/'.join(scope)}: {net}")
                    counts[scope + (unescape(net[0]),)] = {state: int(value) for state, value in values.items()}

    walk(tree[1:], ())
    if not counts:
        fail(f"{path}: no nets")
    return counts


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(tree, window, duration, path, top, cells):
    lines = []

    def emit(form, scope):
        for item in form:
            if not isinstance(item, list):
                continue
            if item[:1] == ["INSTANCE"]:
                inner = scope + (unescape(item[1]),)
                lines.append(f"(INSTANCE {item[1]}")
                emit(item[2:], inner)
                if inner == top:
                    emit_cells()
                lines.append(")")
            elif item[:1] == ["NET"]:
                lines.append("(NET")
                for net in item[1:]:
                    values = window[scope + (unescape(net[0]),)]
                    lines.append(f"({net[0]} {durations(values)})")
                lines.append(")")

    # each cell pin takes the counts of its net, so tools that annotate pins alone find them
    def emit_cells():
        for instance, pins in cells.items():
            lines.append(f"(INSTANCE {saif_name(instance)}")
            lines.append("(NET")
            for pin, net in pins:
                lines.append(f"({pin} {durations(window[top + (net,)])})")
            lines.append(")")
            lines.append(")")

    lines.append("(SAIFILE")
    for item in tree[1:]:
        if isinstance(item, list) and item[0] != "INSTANCE":
            value = [str(duration)] if item[0] == "DURATION" else item[1:]
            lines.append(f"({item[0]} {' '.join(value)})")
    emit(tree[1:], ())
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def durations(values):
    return " ".join(f"({state} {values[state]})" for state in STATES)


# netlist

def read_netlist(path, macros, spare_prefix=""):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path}: missing or empty")
    text = path.read_text()
    cells = {}
    instances = {}
    flops = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, flags=re.M):
        master, name = match.group(1), netlist_name(match.group(2))
        if master == "module":
            continue
        if master in macros:
            instances[name] = master
            continue
        pins = [(pin, netlist_name(net)) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(3))]
        if pins:
            cells[name] = pins
        if re.match(r"(SDF|DFF)", master):
            outputs = [net for pin, net in pins if pin in ("Q", "QN")]
            if spare_prefix and name.startswith(spare_prefix) and not outputs:
                continue
            flops[name] = outputs
            if not outputs:
                fail(f"{path}: flip-flop {name} has no output net")
    if not flops or sorted(set(instances.values())) != sorted(macros):
        fail(f"{path}: {len(flops)} flip-flops and macros {sorted(set(instances.values()))}, expected all of {macros}")
    return cells, flops, instances


# simulation

def start_run(args, label, activity_from, window, files, scope):
    work = args.work / label
    work.mkdir(parents=True, exist_ok=True)
    activity = work / "activity.saif"
    activity.unlink(missing_ok=True)
    command = shlex.split(args.simulate.format(files=files, top=args.top, monitor="activity_window",
                                               activity=activity.resolve(), start=activity_from, scope=scope))
    command += [f"+test={args.test}", f"+period_ns={args.period_ns}", f"+activity_start={window[0]}", f"+activity_cycles={window[1]}",
                f"+activity_from={window[2] / 1000:.3f}", f"+activity_until={window[3] / 1000:.3f}"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log = work / "run.log"
    with log.open("w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    return label, process, log, activity


def wait_runs(runs):
    deadline = time.monotonic() + RUN_SECONDS
    for label, process, log, _ in runs:
        try:
            process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            for other in runs:
                other[1].kill()
                other[1].wait()
            fail(f"{label}: the simulation ran past {RUN_SECONDS} s and was stopped, see {log}")


def check_run(test, label, process, log, activity):
    text = log.read_text()
    if process.returncode != 0:
        fail(f"{label}: the simulator exited with {process.returncode}, see {log}")
    if not re.search(r"^BENCH PASS$", text, flags=re.M) or re.search(r"^(BENCH FAIL|ERROR)", text, flags=re.M):
        fail(f"{label}: the testbench did not pass, see {log}")
    window = re.findall(r"^ACTIVITY WINDOW (.*)$", text, flags=re.M)
    summary = re.findall(rf"^run {re.escape(test)}: .*$", text, flags=re.M)
    if len(window) != 1 or len(summary) != 1:
        fail(f"{label}: no window or no run line, see {log}")
    fields = window[0].split()
    if len(fields) % 2 or not all(re.fullmatch(r"[0-9x]+", value) for value in fields[1::2]):
        fail(f"{label}: unparsed window line: {window[0]}")
    return dict(zip(fields[0::2], fields[1::2])), summary[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--cells", type=pathlib.Path, required=True)
    parser.add_argument("--macro-models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--test", required=True, help="the testbench run, as its +test= plusarg names it")
    parser.add_argument("--start", type=int, required=True, help="core cycles before the window")
    parser.add_argument("--cycles", type=int, required=True, help="core cycles in the window")
    parser.add_argument("--fill", type=int, default=100, help="least cycles from the first delivered row to the window")
    parser.add_argument("--gap", type=int, default=64, help="most cycles a lane may go without taking a row")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare flip-flops, whose outputs are left open")
    parser.add_argument("--saif", type=pathlib.Path, required=True)
    parser.add_argument("--summary", type=pathlib.Path, required=True)
    parser.add_argument("--simulate", default=os.environ.get("ACTIVITY_SIMULATE", ""))
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="design description whose testbench runs, from the project's root")
    args = parser.parse_args()

    placeholders = ["{files}", "{top}", "{monitor}", "{activity}", "{start}", "{scope}"]
    if not all(placeholder in args.simulate for placeholder in placeholders):
        fail(f"the simulator command needs {' '.join(placeholders)}")
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    if f"+test={args.test}" not in bench["plusargs"]:
        fail(f"the testbench lists no +test={args.test} run")
    args.top = bench["top"]
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(period) != 1 or args.start < 1 or args.cycles < 1:
        fail("no core clock in design.json, or an empty window")
    period_ps = round(period[0] * 1000)
    args.period_ns = period[0]
    macros = design["macros"]

    # a copy, so the netlist that is read is the one simulated even if the flow writes a new one meanwhile
    args.work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        fail(f"missing {args.netlist}")
    netlist = args.work / "netlist.v"
    shutil.copyfile(args.netlist, netlist)
    cells, flops, instances = read_netlist(netlist, macros, args.spare_prefix)

    # the window opens a quarter period after a falling edge of clk, where no signal moves
    activity_from = args.start * period_ps + period_ps // 4
    activity_until = activity_from + args.cycles * period_ps
    window = (args.start, args.cycles, activity_from, activity_until)

    sources = [args.cells, *args.macro_models, netlist, *(ROOT / name for name in bench["files"]),
               ROOT / "flow" / "activity_window.sv"]
    for source in sources:
        if not source.is_file():
            fail(f"missing {source}")
    files = args.work / "files.f"
    files.write_text("".join(f"{source.resolve()}\n" for source in sources))
    scope = f"{args.top}.{DUT}"

    # The simulator counts activity from a given time to the end of the run, and the bench runs on past the
    # peak to check its results. The window is therefore the difference of two runs, counted from its
    # start and from its end.
    began = time.monotonic()
    runs = [start_run(args, "from_start", activity_from, window, files.resolve(), scope),
            start_run(args, "from_end", activity_until, window, files.resolve(), scope)]
    wait_runs(runs)
    seconds = time.monotonic() - began
    results = [check_run(args.test, *run) for run in runs]
    if results[0] != results[1]:
        fail(f"the two runs differ: {results[0]} and {results[1]}")
    seen, bench_line = results[0]

    # the window lies in the peak: inputs always offered, every lane taking rows, the outputs running
    expected = {"from_cycle": args.start, "until_cycle": args.start + args.cycles}
    for key, value in expected.items():
        if seen.get(key) != str(value):
            fail(f"the window holds cycles {seen.get('from_cycle')} to {seen.get('until_cycle')}, not {args.start} "
                 f"to {args.start + args.cycles}")
    if seen.get("clk") != "00":
        fail(f"clk is {seen.get('clk')} at the window's ends, not low")
    first_delivery = int(seen["first_delivery"])
    if first_delivery == 0 or first_delivery + args.fill > args.start:
        fail(f"the first row left in cycle {first_delivery}, less than {args.fill} cycles before the window")
    if int(seen["idle_inputs"]) != 0:
        fail(f"inputs offered no row in {seen['idle_inputs']} lane-cycles of the window")
    if int(seen["longest_gap"]) > args.gap:
        fail(f"a lane took no row for {seen['longest_gap']} cycles inside the window")

    trees = [parse_saif(run[3]) for run in runs]
    counts = [net_counts(tree, run[3]) for tree, run in zip(trees, runs)]
    for tree, run in zip(trees, runs):
        if header_value(tree, "TIMESCALE", run[3]) not in (["1", "ps"], ["1ps"]):
            fail(f"{run[3]}: timescale {header_value(tree, 'TIMESCALE', run[3])}, the window is set in ps")
    lengths = [int(header_value(tree, "DURATION", run[3])[0]) for tree, run in zip(trees, runs)]
    duration = lengths[0] - lengths[1]
    if duration != activity_until - activity_from:
        fail(f"the activity covers {duration} ps, the window {activity_until - activity_from} ps")
    if list(counts[0]) != list(counts[1]):
        fail("the two activity files list different nets")
    activity = {}
    for key, start in counts[0].items():
        values = {state: start[state] - counts[1][key][state] for state in STATES}
        if min(values.values()) < 0 or values["T0"] + values["T1"] + values["TX"] != duration:
            fail(f"net {'/'.join(key)} does not cover the window: {values}")
        activity[key] = values

    # flip-flop outputs and macro enables in the window
    top = (args.top, DUT)
    clock = activity.get(top + ("clk",))
    if clock is None or clock["TC"] != 2 * args.cycles:
        fail(f"clk toggles {clock and clock['TC']} times in the window, not {2 * args.cycles}")
    outputs = sorted({net for nets in flops.values() for net in nets})
    missing = [net for net in outputs if top + (net,) not in activity]
    if missing:
        fail(f"{len(missing)} flip-flop outputs are not in the activity, such as {missing[:3]}")
    unmatched = sorted({net for pins in cells.values() for pin, net in pins if top + (net,) not in activity})
    if unmatched:
        fail(f"{len(unmatched)} nets on cell pins are not in the activity, such as {unmatched[:3]}")
    flop_toggles = sum(activity[top + (net,)]["TC"] for net in outputs)
    unknown = sum(1 for net in outputs if activity[top + (net,)]["TX"] == duration)
    partly_unknown = sum(1 for net in outputs if 0 < activity[top + (net,)]["TX"] < duration)
    if flop_toggles == 0:
        fail("no flip-flop output toggles in the window")
    access = {}
    for instance, master in sorted(instances.items()):
        for pin in ENABLES[master]:
            values = activity.get(top + (instance, pin))
            if values is None:
                fail(f"no {pin} of macro {instance} in the activity")
            access.setdefault((master, pin), []).append(values["T1"] / duration)

    args.saif.parent.mkdir(parents=True, exist_ok=True)
    write_saif(trees[0], activity, duration, args.saif, top, cells)
    nets = len(activity)
    taken = int(seen["rows_taken"])
    delivered = int(seen["rows_delivered"])
    lines = [
        f"# generated by flow/activity.py with {args.saif.name}; rebuilt by make views",
        f"netlist          {args.netlist}",
        f"run              testbench +test={args.test}, {bench_line.removeprefix(f'run {args.test}: ')}, passed",
        f"scope            {args.top}/{DUT}",
        f"clock            clk, {period_ps / 1000:.3f} ns",
        f"window           cycles {args.start} to {args.start + args.cycles} ({args.cycles} cycles), "
        f"{activity_from / 1000:.3f} ns to {activity_until / 1000:.3f} ns",
        f"pipeline         first row delivered in cycle {first_delivery}, {args.start - first_delivery} cycles "
        f"before the window",
        f"rows             {taken / args.cycles:.3f} taken and {delivered / args.cycles:.3f} delivered a cycle, "
        f"every input offering a row in every cycle",
        f"flip-flops       {len(outputs)}, {flop_toggles / (len(outputs) * args.cycles):.4f} toggles per flip-flop "
        f"per cycle, {flop_toggles / ((len(outputs) - unknown) * args.cycles):.4f} over the "
        f"{len(outputs) - unknown} that are known",
        f"unknown          {unknown} flip-flop outputs through the window, {partly_unknown} for part of it",
    ]
    for (master, pin), rates in access.items():
        lines.append(f"{master + ' ' + pin:<35} {len(rates)} macros, {sum(rates) / len(rates):.3f} accesses per "
                     f"macro per cycle (from {min(rates):.3f} to {max(rates):.3f})")
    pins = sum(len(pins) for pins in cells.values())
    lines += [f"nets             {nets}, and {pins} cell pins with the counts of their nets",
              f"run time         {seconds:.0f} s for both simulations"]
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"PASS {args.saif}: {nets} nets over {args.cycles} cycles")


if __name__ == "__main__":
    main()
