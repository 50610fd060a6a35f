"""Windows of the sign-off DRC grid whose geometry differs between two GDS files of one die."""
import argparse
import sys

import klayout.db as db


def flat_layers(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(tops[0].begin_shapes_rec(index))
        region.merge()
        layers[(info.layer, info.datatype)] = region
    return layout.dbu, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    args = parser.parse_args()

    base_dbu, base = flat_layers(args.base)
    changed_dbu, changed = flat_layers(args.changed)
    if base_dbu != changed_dbu:
        sys.exit(f"FAIL the two files have database units {base_dbu} and {changed_dbu}")
    tile_width = args.die[0] / args.columns
    tile_height = args.die[1] / args.rows

    windows = {}
    by_layer = {}
    for layer in sorted(set(base) | set(changed)):
        difference = base.get(layer, db.Region()) ^ changed.get(layer, db.Region())
        if difference.is_empty():
            continue
        by_layer[layer] = difference.count()
        for polygon in difference.each():
            box = polygon.bbox().to_dtype(base_dbu)
            for column in range(max(0, int(box.left // tile_width)), min(args.columns, int(box.right // tile_width) + 1)):
                for row in range(max(0, int(box.bottom // tile_height)), min(args.rows, int(box.top // tile_height) + 1)):
                    windows.setdefault((column, row), set()).add(layer)

    print(f"# windows of a {args.columns} x {args.rows} grid whose geometry differs: column,row and the layers")
    for layer, count in sorted(by_layer.items()):
        print(f"# layer {layer[0]}/{layer[1]}: {count} differing polygons")
    for (column, row), layers in sorted(windows.items()):
        print(f"{column},{row} " + " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers)))
    print(f"SUMMARY {len(windows)} of {args.columns * args.rows} windows differ")


if __name__ == "__main__":
    main()
