import argparse
import os
import re
import sys

import klayout.db as db

# coordinates in the map are printed to 0.001 um
TOLERANCE = 0.002


def flow_settings(paths, names):
    """numeric settings as the flow reads them: a later file overrides an earlier one"""
    values = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                match = re.match(r"^set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
                if match and match.group(1) in names:
                    values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise ValueError(f"{' '.join(paths)} set no {missing}")
    return values


def gds_layers(technology, names):
    """GDS layer and datatype of each named layer, from the kit's KLayout layer map."""
    with open(technology) as file:
        text = file.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        if name in names:
            found[name] = (int(layer), int(datatype))
    missing = [name for name in names if name not in found]
    if missing:
        raise ValueError(f"{technology} maps no {missing}")
    return found


def read_map(path):
    bumps = {}
    with open(path) as file:
        lines = [line.split() for line in file if line.strip() and not line.startswith("#")]
    if not lines or lines[0][:4] != ["bump", "x_um", "y_um", "net"]:
        raise ValueError(f"{path}: no header line")
    for fields in lines[1:]:
        if len(fields) != 7:
            raise ValueError(f"{path}: cannot read {' '.join(fields)}")
        name, x, y, net, strap_x, strap_width, strap_y = fields
        bump = bumps.setdefault(name, {"x": float(x), "y": float(y), "net": net, "straps": [], "unconnected": False})
        if (bump["x"], bump["y"], bump["net"]) != (float(x), float(y), net):
            raise ValueError(f"{path}: bump {name} is listed at two places or with two nets")
        if strap_y == "unconnected":
            bump["unconnected"] = True
        else:
            bottom, top = (float(value) for value in strap_y.split("-"))
            bump["straps"].append((float(strap_x), float(strap_width), bottom, top))
    if not bumps:
        raise ValueError(f"{path}: no bumps")
    return bumps


def main():
    parser = argparse.ArgumentParser(description="hold the bump map to the M9 shapes of the layout's GDS")
    parser.add_argument("--map", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the flow's settings and the grade's, in the order read, for the bump grid and the keep-out")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms", "asap7", "KLayout", "asap7.lyt"))
    arguments = parser.parse_args()

    settings = flow_settings(arguments.settings, ["bump_pitch", "bump_offset_x", "bump_offset_y", "bump_width",
                                                  "keepout_size"])
    layers = gds_layers(arguments.technology, ["M9", "DIEAREA"])
    bumps = read_map(arguments.map)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = db.Region(top.begin_shapes_rec(layout.layer(*layers["DIEAREA"]))).bbox()
    if die.empty():
        raise ValueError(f"{arguments.gds} has no die area on {layers['DIEAREA']}")
    die_x0, die_y0, die_x1, die_y1 = die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu

    # M9 in the top cell carries its net as GDS property 1; shapes in cells below (vias) carry none
    m9 = layout.layer(*layers["M9"])
    straps = {}
    for shape in top.shapes(m9).each():
        net = layout.properties(shape.prop_id) if shape.has_prop_id() else []
        names = [value for key, value in net if key == 1]
        if len(names) != 1:
            raise ValueError(f"M9 shape {shape} carries no net name")
        box = shape.bbox()
        straps.setdefault(names[0], []).append(
            ((box.left + box.right) / 2 * dbu, box.width() * dbu, box.bottom * dbu, box.top * dbu))
    if not straps:
        raise ValueError(f"{arguments.gds} has no M9 shapes on {layers['M9']}")
    every_m9 = db.Region(top.begin_shapes_rec(m9))
    print(f"{arguments.gds}: die {die_x1 - die_x0:g} x {die_y1 - die_y0:g} um, M9 on GDS {layers['M9'][0]}/{layers['M9'][1]}, "
          + ", ".join(f"{len(shapes)} {net}" for net, shapes in sorted(straps.items())))

    failures = []
    pitch, pad = settings["bump_pitch"], settings["bump_width"]
    offset_x, offset_y = settings["bump_offset_x"], settings["bump_offset_y"]
    keepout_x, keepout_y = die_x1 - settings["keepout_size"], die_y1 - settings["keepout_size"]
    columns = int((die_x1 - die_x0 - offset_x) // pitch) + 1
    rows = int((die_y1 - die_y0 - offset_y) // pitch) + 1
    grid = {}
    for column in range(columns):
        for row in range(rows):
            grid[(round(die_x0 + offset_x + column * pitch, 3), round(die_y0 + offset_y + row * pitch, 3))] = (column + row) % 2

    # the monitor's supply needs exactly one pad wholly over the keep-out
    wholly_over = [place for place in grid
                   if place[0] - pad / 2 >= keepout_x and place[0] + pad / 2 <= die_x1
                   and place[1] - pad / 2 >= keepout_y and place[1] + pad / 2 <= die_y1]
    if len(wholly_over) != 1:
        failures.append(f"{len(wholly_over)} bumps of the grid lie wholly over the keep-out, not one")

    # every bump of the grid listed once, VDD and VSS alternating with VDD at the first
    places = {(round(bump["x"], 3), round(bump["y"], 3)): name for name, bump in bumps.items()}
    for place in sorted(set(grid) - set(places)):
        failures.append(f"no bump listed at {place}")
    for place in sorted(set(places) - set(grid)):
        failures.append(f"{places[place]} at {place} is off the {pitch:g} um grid")

    connected = 0
    unconnected = 0
    for name, bump in sorted(bumps.items()):
        x, y, net = bump["x"], bump["y"], bump["net"]
        pad_box = db.Box(round((x - pad / 2) / dbu), round((y - pad / 2) / dbu),
                         round((x + pad / 2) / dbu), round((y + pad / 2) / dbu))
        over_keepout = x > keepout_x and y > keepout_y
        if over_keepout:
            # the monitor's bump: marked unconnected, and no M9 of the block beneath its pad
            covered = (every_m9 & db.Region(pad_box)).area() * dbu * dbu
            if net != "monitor" or not bump["unconnected"] or bump["straps"]:
                failures.append(f"{name} over the keep-out is listed as {net}, not as the unconnected monitor bump")
            if covered > 0:
                failures.append(f"{name} over the keep-out has {covered:.2f} um2 of M9 beneath its pad")
            unconnected += 1
            continue

        expected = "VSS" if grid.get((round(x, 3), round(y, 3))) else "VDD"
        if net != expected:
            failures.append(f"{name} at ({x:g}, {y:g}) is listed on {net}, the checkerboard gives {expected}")
        if bump["unconnected"] or not bump["straps"]:
            failures.append(f"{name} at ({x:g}, {y:g}) is listed unconnected")
            unconnected += 1
            continue

        # each listed strap is an M9 shape of the bump's net beneath the pad, and none of that net is left out
        beneath = [strap for strap in straps.get(net, [])
                   if abs(strap[0] - x) < pad / 2 and strap[2] <= y <= strap[3]]
        for strap in bump["straps"]:
            if not any(all(abs(a - b) <= TOLERANCE for a, b in zip(strap, shape)) for shape in beneath):
                failures.append(f"{name} lists a strap at x {strap[0]:g} um ({strap[2]:g} to {strap[3]:g}) that is no"
                                f" {net} M9 shape beneath its pad")
        for shape in beneath:
            if not any(all(abs(a - b) <= TOLERANCE for a, b in zip(strap, shape)) for strap in bump["straps"]):
                failures.append(f"{name} leaves out the {net} strap at x {shape[0]:g} um beneath its pad")
        connected += 1

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} bump map {arguments.map}: {len(bumps)} bumps, {connected} connected, {unconnected} unconnected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
