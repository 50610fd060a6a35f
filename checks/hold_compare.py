import argparse
import collections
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
HEADER = ["instance", "cell", "class", "area_um2", "delay_ps", "slack_ps", "endpoint"]


def fail(message):
    sys.exit(f"hold_compare: {message}")


def read_layout(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.endswith("\n"):
        fail(f"{path} does not end with a line break, so it may be cut short")
    lines = text.rstrip("\n").split("\n")
    if lines[0].split("\t") != HEADER:
        fail(f"{path} has the header {lines[0]!r}, not {' '.join(HEADER)}")
    cells = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        if fields[2] not in CLASSES:
            fail(f"{path} line {number}: unknown class {fields[2]!r}")
        try:
            area = float(fields[3])
        except ValueError:
            fail(f"{path} line {number}: area {fields[3]!r} is not a number")
        cells.append((fields[1].split("_ASAP7")[0], fields[2], area))
    if not cells:
        fail(f"{path} lists no hold cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="label of the layout whose hold area the target halves")
    parser.add_argument("--judged", required=True, help="label of the layout judged against it")
    parser.add_argument("--share", type=float, default=0.5)
    parser.add_argument("layouts", nargs="+", help="LABEL=hold_buffers.tsv")
    args = parser.parse_args()

    layouts = {}
    for item in args.layouts:
        label, _, path = item.partition("=")
        if not path:
            fail(f"'{item}' is not LABEL=FILE")
        layouts[label] = read_layout(path)
    for label in (args.reference, args.judged):
        if label not in layouts:
            fail(f"no layout labelled {label}")
    labels = list(layouts)

    print("hold cells by class and cell type, count (area um2)")
    print(f"{'class':46} {'cell':10} " + " ".join(f"{label:>18}" for label in labels))
    for hold_class in CLASSES + ["all classes"]:
        types = sorted({cell for label in labels for cell, found, _ in layouts[label]
                        if hold_class in (found, "all classes")})
        for cell in types + ["all"]:
            row = []
            for label in labels:
                chosen = [area for kind, found, area in layouts[label]
                          if hold_class in (found, "all classes") and cell in (kind, "all")]
                row.append(f"{len(chosen):6d} ({sum(chosen):8.2f})")
            if cell == "all" or any(not text.startswith("     0 ") for text in row):
                print(f"{hold_class:46} {cell:10} " + " ".join(f"{text:>18}" for text in row))

    reference = sum(area for _, _, area in layouts[args.reference])
    judged = sum(area for _, _, area in layouts[args.judged])
    limit = args.share * reference
    verdict = "PASS" if judged <= limit else "FAIL"
    print(f"{verdict} hold_area {args.judged} {judged:.2f} um2 in {len(layouts[args.judged])} cells, at most "
          f"{limit:.2f} um2 ({args.share:.0%} of {args.reference}'s {reference:.2f} um2 in {len(layouts[args.reference])} cells)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
