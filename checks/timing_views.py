import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)

# Ports that carry no arc in each mode's models, with the reason.
NO_ARCS = {
    "func": {"scan_en": "held at 0 by case analysis in the functional mode that these models are written from"},
    "shift": {"scan_en": "held at 1 by case analysis in the shift mode that these models are written from"},
}

CLOCKS = ("clk", "reg_clk")

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
SAME_SIGNAL = re.compile(r'(pin\("([^"]+)"\)\s*\{\s*direction : output;)(\s*same_signal : "([^"]*)";)')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as file:
        text = file.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index + 2)
            stack[-1].attributes.setdefault(token, []).append(" ".join(unquote(item) for item in tokens[index + 2:end]))
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            args = [unquote(item) for item in tokens[index + 2:end] if item != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
        else:
            raise ValueError(f"{path}: cannot parse at token {index} ({token!r} {following!r})")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    with open(path) as file:
        for line in file:
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(?:wire|[A-Za-z]\w*_ASAP7\w*|fake\w+)\s", line):
                break
    if not ports:
        raise ValueError(f"no ports found in {path}")
    return ports


def expected_clock(name):
    if name.startswith("reg_") or name in ("scan_in[16]", "scan_out[16]"):
        return "reg_clk"
    return "clk"


def numbers(text):
    return [float(item) for item in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    share = (point - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def table_at(library, table, transition, load):
    """Value of a delay table at an input transition and an output load."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    template = templates[table.args[0]]
    axes = {}
    for number in ("1", "2"):
        variable = template.value(f"variable_{number}")
        if variable is None:
            continue
        index = table.value(f"index_{number}") or template.value(f"index_{number}")
        axes[variable] = numbers(index[0])
    rows = [numbers(row) for row in table.value("values")]
    variables = list(axes)
    points = {"input_net_transition": transition, "total_output_net_capacitance": load}
    if len(variables) == 1:
        return interpolate(axes[variables[0]], rows[0], points[variables[0]])
    first, second = variables
    column = [interpolate(axes[second], row, points[second]) for row in rows]
    return interpolate(axes[first], column, points[first])


def listed(names):
    return f" {', '.join(names[:5])}" if names else ""


def cell_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    return pins


def main():
    parser = argparse.ArgumentParser(description="read the block's Liberty models back against its netlist")
    parser.add_argument("--mode", choices=sorted(NO_ARCS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="TAG=FILE")
    parser.add_argument("--load", type=float, default=10.0, help="output load in fF for clock-to-output")
    parser.add_argument("--order", default="FF,TT,SS", help="corners from fast to slow")
    parser.add_argument("--against", nargs="*", default=[], metavar="TAG=FILE",
                        help="models of another mode whose tables to compare, corner by corner")
    parser.add_argument("--sample", nargs="*", default=["engine0_tvalid", "row0_tready", "reg_ack"])
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist)
    no_arcs = NO_ARCS[arguments.mode]
    failures = 0

    def result(verdict, message):
        nonlocal failures
        print(f"{verdict} {message}")
        if verdict == "FAIL":
            failures += 1

    clock_to_output = {}
    for item in arguments.liberty:
        tag, path = item.split("=", 1)
        library = parse_liberty(path)
        cells = [cell for cell in library.find("cell") if cell.args[0] == "granadilla"]
        if len(cells) != 1:
            raise ValueError(f"{path}: no cell granadilla")
        pins = cell_pins(cells[0])
        print(f"{arguments.mode} {tag}: {path}, {library.value('nom_voltage')} V, {library.value('nom_temperature')} C, {len(pins)} pins")
        expected_name = "granadilla_" + ("shift_" if arguments.mode == "shift" else "") + tag
        result("PASS" if library.args == [expected_name] else "FAIL", f"{tag} library name {library.args}, expected {expected_name}")

        # directions and clocks
        wrong = [name for name, direction in ports.items()
                 if name not in pins or pins[name].value("direction") != direction]
        extra = [name for name in pins if name not in ports]
        result("FAIL" if wrong or extra else "PASS",
               f"{tag} pins against {len(ports)} netlist ports: {len(wrong)} missing or turned, {len(extra)} extra"
               + listed(wrong + extra))
        clocks = sorted(name for name, pin in pins.items() if pin.value("clock") == "true")
        result("PASS" if clocks == sorted(CLOCKS) else "FAIL", f"{tag} clock pins {clocks}")

        # arcs of every port on its own clock
        missing = []
        stray = []
        clock_to_output[tag] = {}
        for name, direction in ports.items():
            if name in CLOCKS or name not in pins:
                continue
            arcs = [(timing.value("related_pin"), timing.value("timing_type"), timing)
                    for timing in pins[name].find("timing")]
            if name in no_arcs:
                if arcs:
                    print(f"NOTE {tag} {name} has {len(arcs)} arcs, though listed as having none")
                continue
            clock = expected_clock(name)
            kinds = {kind for related, kind, _ in arcs if related == clock}
            stray += [f"{name} on {related}" for related, _, _ in arcs if related != clock]
            needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            if not needed <= kinds:
                missing.append(f"{name} lacks {sorted(needed - kinds)} on {clock}")
            if direction == "output" and "rising_edge" in kinds:
                delays = []
                for related, kind, timing in arcs:
                    if related == clock and kind == "rising_edge":
                        for table in timing.find("cell_rise") + timing.find("cell_fall"):
                            delays.append(table_at(library, table, 0.0, arguments.load))
                clock_to_output[tag][name] = max(delays)
        result("FAIL" if missing or stray else "PASS",
               f"{tag} arcs: setup and hold on every input, clock to output on every output, each on its own clock;"
               f" {len(missing)} ports without, {len(stray)} arcs on another clock" + listed(missing + stray))
        for name, reason in no_arcs.items():
            print(f"NOTE {tag} {name} has no arcs by design: {reason}")

    # a faster corner must give a shorter clock to output on every output
    order = [tag for tag in arguments.order.split(",") if tag in clock_to_output]
    if len(order) < 2:
        result("FAIL", f"clock to output needs two corners of {arguments.order}, got {order}")
    for fast, slow in zip(order, order[1:]):
        common = sorted(set(clock_to_output[fast]) & set(clock_to_output[slow]))
        slower = [name for name in common if clock_to_output[fast][name] >= clock_to_output[slow][name]]
        result("FAIL" if slower or not common else "PASS",
               f"clock to output at {fast} below {slow} on {len(common) - len(slower)} of {len(common)} outputs"
               + listed(slower))

    # figures at zero input transition and the given load
    groups = {}
    for name in clock_to_output[order[-1]]:
        if all(name in clock_to_output[tag] for tag in order):
            groups.setdefault(re.sub(r"\d+", "<N>", name.split("[")[0]), []).append(name)
    print(f"clock to output in ps, worst of each group, {arguments.load:g} fF: group " + " ".join(order))
    for group, names in sorted(groups.items()):
        figures = " ".join(f"{max(clock_to_output[tag][name] for name in names):.1f}" for tag in order)
        print(f"FIGURE {group} {figures}")
    for name in arguments.sample:
        if all(name in clock_to_output[tag] for tag in order):
            print(f"FIGURE {name} " + " ".join(f"{clock_to_output[tag][name]:.1f}" for tag in order))

    # largest difference between this mode's tables and another mode's, where both have the same groups
    for item in arguments.against:
        tag, path = item.split("=", 1)
        mine = [value for value in dict(entry.split("=", 1) for entry in arguments.liberty).items() if value[0] == tag]
        if len(mine) != 1:
            result("FAIL", f"no {tag} model to compare with {path}")
            continue
        texts = []
        equal_pins = []
        for file in (mine[0][1], path):
            with open(file) as handle:
                text = re.sub(r"library\s*\(\s*\S+?\s*\)", "library ()", handle.read())
            # Outputs that the writer finds equal under the mode's case analysis carry same_signal, so the
            # attribute may differ between the modes; it is listed and left out of the comparison.
            equal_pins.append({(found[1], found[3]) for found in SAME_SIGNAL.findall(text)})
            texts.append(SAME_SIGNAL.sub(r"\1", text))
        for pin, other in sorted(equal_pins[0] ^ equal_pins[1]):
            where = mine[0][1] if (pin, other) in equal_pins[0] else path
            print(f"NOTE {tag} {pin} same_signal {other} in {where} alone, left out of the comparison")
        numbers_found = [[float(value) for value in NUMBER.findall(text)] for text in texts]
        shapes = [NUMBER.sub("#", text) for text in texts]
        if shapes[0] != shapes[1]:
            result("FAIL", f"{tag} model and {path} differ in more than their figures")
            continue
        largest = max(abs(first - second) for first, second in zip(*numbers_found))
        print(f"FIGURE {tag} largest difference from {path}: {largest:.2f} over {len(numbers_found[0])} figures")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
