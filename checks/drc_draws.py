"""Windows of the sign-off DRC draws, and a choice of seeds that covers the die (release 1.0.1's outline and its
window grid unless --die, --columns and --rows give another).

  tiles FOLDER                 the die windows of one run's window files, as 'files tiles c,r ...' (windows without
                               wiring are left out, so tiles may be fewer than files)
  pick --goal P --judged LIST... --screened LIST...
                               seeds, most new windows first, until the draws cover P percent

Judged lists come from runs that were judged to the end (a run's folder serves too: its window files
are then read), screened ones from runs stopped once their windows were cut (checks/drc_screen.sh).
  changed --windows FILE --judged FOLDER...
                               each window that FILE lists (checks/gds_windows.py) with the judged runs that drew
                               it; it fails while a window is drawn by no run whose drc check passed

A list that can't be read stops the script.
"""
import argparse
import glob
import os
import sys

import drc_coverage

COLUMNS, ROWS, WIDTH, HEIGHT = 30, 19, 294.0, 184.0


def tiles(folder):
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not files:
        raise ValueError(f"{folder}: no window files")
    found = set()
    for path in files:
        try:
            found.add(drc_coverage.window_tile(path, COLUMNS, ROWS, WIDTH, HEIGHT))
        except drc_coverage.AmbiguousWindow as reason:
            print(f"NOTE {reason}; not placed", file=sys.stderr)
    # a window without wiring of its own is not placed (see drc_coverage.window_tile)
    found.discard(None)
    return len(files), sorted(found)


def read_list(path):
    if os.path.isdir(path):
        return set(tiles(path)[1])
    fields = open(path).read().split()
    if len(fields) < 2 or int(fields[1]) != len(fields) - 2:
        raise ValueError(f"{path}: not a tile list")
    found = set()
    for field in fields[2:]:
        column, row = (int(value) for value in field.split(","))
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            raise ValueError(f"{path}: tile {field} lies outside the die")
        found.add((column, row))
    return found


def main():
    global COLUMNS, ROWS, WIDTH, HEIGHT
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, default=(WIDTH, HEIGHT), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--columns", type=int, default=COLUMNS)
    parser.add_argument("--rows", type=int, default=ROWS)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("tiles")
    one.add_argument("folder")
    pick = sub.add_parser("pick")
    pick.add_argument("--goal", type=float, required=True)
    pick.add_argument("--judged", nargs="*", default=[])
    pick.add_argument("--screened", nargs="+", required=True)
    changed = sub.add_parser("changed")
    changed.add_argument("--windows", required=True)
    changed.add_argument("--judged", nargs="+", required=True)
    arguments = parser.parse_args()
    (WIDTH, HEIGHT), COLUMNS, ROWS = arguments.die, arguments.columns, arguments.rows

    if arguments.command == "changed":
        wanted = []
        for line in open(arguments.windows):
            if line[:1].isdigit():
                column, row = (int(value) for value in line.split()[0].split(","))
                wanted.append((column, row))
        if not wanted:
            raise ValueError(f"{arguments.windows}: no windows listed")
        drawn = {}
        for folder in arguments.judged:
            status, figures, _ = drc_coverage.run_result(folder)
            print(f"{folder}: drc {status}, {figures}")
            for tile in tiles(folder)[1]:
                drawn.setdefault(tile, []).append((os.path.basename(folder), status))
        open_windows = []
        for tile in wanted:
            passed = [name for name, status in drawn.get(tile, []) if status == "pass"]
            print(f"{tile[0]},{tile[1]} " + (" ".join(passed) if passed else "OPEN"))
            if not passed:
                open_windows.append(tile)
        judged = len(wanted) - len(open_windows)
        verdict = "PASS" if not open_windows else "FAIL"
        print(f"{verdict} changed windows: {judged} of {len(wanted)} judged by a passing drc draw"
              + (f"; open: {' '.join(f'{c},{r}' for c, r in open_windows)}" if open_windows else ""))
        return 0 if not open_windows else 1

    if arguments.command == "tiles":
        count, found = tiles(arguments.folder)
        print(count, len(found), " ".join(f"{column},{row}" for column, row in found))
        return 0

    covered = set()
    for path in arguments.judged:
        covered |= read_list(path)
    screened = {}
    for path in arguments.screened:
        seed = int(os.path.basename(path).split(".")[0])
        screened[seed] = read_list(path)
    total = COLUMNS * ROWS
    print(f"judged draws cover {len(covered)} of {total}; {len(screened)} screened seeds")
    chosen = []
    while 100.0 * len(covered) / total < arguments.goal:
        seed = max(sorted(screened), key=lambda key: len(screened[key] - covered))
        gain = len(screened[seed] - covered)
        if gain == 0:
            break
        covered |= screened.pop(seed)
        chosen.append(seed)
        print(f"seed {seed}: {gain} new, {len(covered)} of {total} ({100.0 * len(covered) / total:.1f}%)")
    reached = 100.0 * len(covered) / total >= arguments.goal
    print(f"{'reached' if reached else 'NOT reached'}: {len(covered)} of {total} ({100.0 * len(covered) / total:.1f}%,"
          f" goal {arguments.goal:g}%) with seeds {' '.join(map(str, chosen))}")
    return 0 if reached else 1


if __name__ == "__main__":
    sys.exit(main())
