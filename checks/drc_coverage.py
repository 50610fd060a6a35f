import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

# layers cut to the window; wider shapes (rails, straps, die outline) cross it whole
CLIPPED_SPAN_UM = 20.0
MARGIN_UM = 1.5
# a window whose clipped layers all lie within one cell's outline holds no wiring of its own: the command
# draws such windows over the empty keep-out, each with a single tap cell from beside it
ONE_CELL_UM = 2.0


class AmbiguousWindow(ValueError):
    """A window file whose clipped layers fit two windows about equally."""


def window_tile(path, columns, rows, width, height):
    """The window (column, row) that a window file was cut from, or None for one without wiring."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    tile_width = width / columns
    tile_height = height / rows
    votes = {}
    clipped = db.DBox()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > CLIPPED_SPAN_UM or box.height() > CLIPPED_SPAN_UM:
            continue
        clipped += box
        fits = []
        for column in range(int(box.left // tile_width) - 1, int(box.right // tile_width) + 2):
            for row in range(int(box.bottom // tile_height) - 1, int(box.top // tile_height) + 2):
                tile = db.DBox(column * tile_width, row * tile_height, (column + 1) * tile_width, (row + 1) * tile_height)
                if box.inside(tile.enlarged(MARGIN_UM, MARGIN_UM)):
                    fits.append((column, row))
        if len(fits) == 1:
            votes[fits[0]] = votes.get(fits[0], 0) + region.count()

    if clipped.empty():
        raise ValueError(f"{path}: no clipped layer")
    if clipped.width() < ONE_CELL_UM and clipped.height() < ONE_CELL_UM:
        return None
    # a tile wins with the shapes of every clipped layer that fits inside it and its margin, and no other
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if not ranked:
        raise ValueError(f"{path}: no clipped layer fits a window")
    if len(ranked) > 1 and ranked[1][1] > 0.1 * ranked[0][1]:
        # Cells that cross the window's edge are kept whole and may stick out past the margin, so the layers
        # split their votes between two windows. The window is then the one that holds most of the clipped box.
        def overlap(tile):
            column, row = tile
            box = db.DBox(column * tile_width, row * tile_height, (column + 1) * tile_width, (row + 1) * tile_height)
            shared = box & clipped
            return 0.0 if shared.empty() else shared.area()
        areas = sorted(((overlap(tile), tile) for tile, _ in ranked[:2]), reverse=True)
        if areas[1][0] > 0.5 * areas[0][0]:
            raise AmbiguousWindow(f"{path}: the clipped layers fit several windows: {ranked[:3]}")
        ranked = [(areas[0][1], 0)]
    column, row = ranked[0][0]
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: window {column}, {row} lies outside the die")
    return column, row


def run_result(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        raise ValueError(f"{folder}: no report.json")
    with open(report) as file:
        drc = json.load(file)["checks"].get("drc")
    if drc is None:
        raise ValueError(f"{folder}: the report has no drc check")
    figures = {name: figure["value"] for name, figure in drc.get("figures", {}).items()}
    drawn = [note for note in drc.get("notes", []) if "windows" in note]
    return drc["status"], figures, drawn


def stock_markers(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(path):
        raise ValueError(f"{folder}: no drc/violations.txt")
    markers = set()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            markers.add((fields[0], *(round(float(value), 4) for value in fields[1:])))
    return markers


def main():
    parser = argparse.ArgumentParser(description="die windows covered by the sign-off DRC runs in the given folders")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--goal", type=float, default=95.0, help="share of the die's windows to cover, percent")
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER")
    arguments = parser.parse_args()

    width, height = arguments.die
    total = arguments.columns * arguments.rows
    covered = set()
    markers = set()
    failures = 0
    without_wiring = 0
    unplaced = 0
    for item in arguments.runs:
        label, folder = item.split("=", 1)
        status, figures, drawn = run_result(folder)
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
        if not files:
            raise ValueError(f"{folder}: no window files")
        # A file that fits two windows about equally is counted for neither, so the share stays a lower bound.
        placed = []
        for path in files:
            try:
                placed.append(window_tile(path, arguments.columns, arguments.rows, width, height))
            except AmbiguousWindow as reason:
                print(f"NOTE {label}: {reason}; not placed, not counted")
                unplaced += 1
        tiles = {tile for tile in placed if tile is not None}
        without = placed.count(None)
        without_wiring += without
        new = tiles - covered
        covered |= tiles
        markers |= stock_markers(folder)
        if status != "pass":
            failures += 1
        print(f"{label}: drc {status}, {figures.get('drc_violations')} violations, {figures.get('drc_stock_markers')} stock markers;"
              f" {len(files)} window files on {len(tiles)} tiles, {without} without wiring, {len(new)} new, {len(covered)} of {total} so far;"
              f" {'; '.join(drawn)}")

    print(f"{without_wiring} window files hold no wiring, only one cell from beside the keep-out: not placed, not counted")
    print(f"{unplaced} window files fit two windows about equally: not placed, not counted")
    # map, north at the top; # checked, . not checked
    print(f"windows checked ({arguments.columns} x {arguments.rows}, north at the top):")
    for row in reversed(range(arguments.rows)):
        print("  " + "".join("#" if (column, row) in covered else "." for column in range(arguments.columns)))
    # markers that the command does not judge, each counted once over all runs
    rules = {}
    for marker in markers:
        rules[marker[0]] = rules.get(marker[0], 0) + 1
    print(f"markers in rules that stock blocks break too, over all windows checked: {len(markers)} in {len(rules)} rules")
    for rule, count in sorted(rules.items(), key=lambda item: -item[1]):
        print(f"  {rule:<16} {count:>8}")
    share = 100.0 * len(covered) / total
    verdict = "PASS" if share >= arguments.goal and failures == 0 else "FAIL"
    print(f"{verdict} drc coverage {share:.1f}% ({len(covered)} of {total} windows, goal {arguments.goal:g}%),"
          f" {failures} runs not passed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
