import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_names():
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.isfile(path):
        fail(f"no layer properties at {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0].strip()
        name = " ".join((properties.findtext("name") or "").split()[3:-1])
        if "/" in source and name:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--may-change", nargs="+", required=True,
                        help="layers, by the kit's names, that a metal change may alter")
    args = parser.parse_args()

    names = layer_names()
    base = read(args.base)
    changed = read(args.changed)
    if base.dbu != changed.dbu:
        fail(f"database units differ: {base.dbu} and {changed.dbu}")
    keys = {(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()}
    # a layer that the kit does not name goes by its number, and is never among those that may change
    for key in keys:
        names.setdefault(key, f"{key[0]}/{key[1]}")

    # both layouts flattened hierarchically, so that the cells they share cost nothing
    store = pya.DeepShapeStore()
    differing = []
    print("layer name shapes_base shapes_changed differing_polygons differing_area_um2")
    for key in sorted(keys):
        regions = []
        for layout in (base, changed):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(pya.Region())
            else:
                regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * base.dbu * base.dbu
        print(f"{key[0]}/{key[1]} {names[key]} {regions[0].count()} {regions[1].count()} {polygons} {area:.4f}")
        if polygons:
            differing.append(names[key])

    allowed = {name.split()[0] for name in args.may_change}
    barred = [name for name in differing if name.split()[0] not in allowed]
    print(f"changed: {' '.join(differing) if differing else 'none'}")
    if barred:
        fail(f"layers outside {' '.join(sorted(allowed))} differ: {' '.join(barred)}")
    if not differing:
        fail("no layer differs, so the changed layout is the base")
    print(f"PASS {len(differing)} layers differ, all of them among {' '.join(sorted(allowed))}")


if __name__ == "__main__":
    main()
