"""Draws the static drop of VDD and VSS from sign-off's IR output as one PNG, with the bump pads."""
import csv
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

PIXEL_UM = 1.0
GAP_UM = 30.0
PAD_UM = 20.0
# Dark blue for no drop through to yellow at the worst drop of either rail.
COLOURS = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6",
           "#61fc6c", "#a4fc3b", "#d1e834", "#f3c63a"]


def read_drop(folder, net):
    log = open(os.path.join(folder, f"{net}.log")).read()
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+) V", log).group(1))
    worst = float(re.search(r"Worstcase IR drop\s*:\s*(\S+) V", log).group(1))
    points = []
    with open(os.path.join(folder, f"{net}.voltage.csv")) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"no voltage in {net}.voltage.csv")
    return points, worst


def die_size(def_path):
    units = None
    with open(def_path) as file:
        for line in file:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                left, bottom, right, top = (int(value) / units for value in found.groups())
                return right - left, top - bottom
    sys.exit(f"no DIEAREA in {def_path}")


def main(ir_folder, sources_path, def_path, png_path):
    width, height = die_size(def_path)
    sources = tomllib.load(open(sources_path, "rb"))["power"]["sources"]
    rails = {net: read_drop(ir_folder, net) for net in ("VDD", "VSS")}
    scale = max(max(drop for _, _, drop in points) for points, _ in rails.values())

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    levels = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    outline = layout.layer(100, 0)
    pads = layout.layer(101, 0)
    labels = layout.layer(102, 0)
    frame = layout.layer(103, 0)

    for panel, (net, (points, worst)) in enumerate(rails.items()):
        left = panel * (width + GAP_UM)
        worst_pixel = {}
        for x, y, drop in points:
            key = (int(x // PIXEL_UM), int(y // PIXEL_UM))
            worst_pixel[key] = max(drop, worst_pixel.get(key, 0.0))
        regions = [db.Region() for _ in COLOURS]
        for (column, row), drop in worst_pixel.items():
            level = min(len(COLOURS) - 1, int(drop / scale * len(COLOURS)))
            x = left + column * PIXEL_UM
            y = row * PIXEL_UM
            regions[level].insert(db.DBox(x, y, x + PIXEL_UM, y + PIXEL_UM).to_itype(layout.dbu))
        for level, region in enumerate(regions):
            top.shapes(levels[level]).insert(region.merged())
        top.shapes(outline).insert(db.DBox(left, 0, left + width, height))

        # Each pad feeds four straps. Its centre lies midway between the outer feed points.
        feeds = sources[net]
        for index in range(0, len(feeds), 4):
            group = feeds[index:index + 4]
            x = (min(point[1] for point in group) + max(point[1] for point in group)) / 2
            y = group[0][2]
            top.shapes(pads).insert(db.DBox(left + x - PAD_UM / 2, y - PAD_UM / 2,
                                            left + x + PAD_UM / 2, y + PAD_UM / 2))
        text = f"{net}: worst {worst * 1000:.2f} mV, {len(feeds)} feed points"
        top.shapes(labels).insert(db.DText(text, db.DTrans(left, height + 6)))

    # SCALE
    step = width / len(COLOURS)
    for level in range(len(COLOURS)):
        x = level * step
        top.shapes(levels[level]).insert(db.DBox(x, -24, x + step, -14))
    for fraction in (0.0, 0.5, 1.0):
        top.shapes(labels).insert(db.DText(f"{fraction * scale * 1000:.1f} mV", db.DTrans(fraction * width - 8, -38)))
    top.shapes(frame).insert(db.DBox(-10, -50, 2 * width + GAP_UM + 10, height + 20))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "6")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "ir_map"
    styles = [(level + 1, colour, 0) for level, colour in enumerate(COLOURS)]
    styles += [(100, "#000000", 1), (101, "#ffffff", 1), (102, "#000000", 1), (103, "#ffffff", 1)]
    for number, colour, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 340)
    for net, (points, worst) in rails.items():
        print(f"{net}: {len(points)} pins, worst {worst * 1000:.2f} mV")


if __name__ == "__main__":
    main(*sys.argv[1:])
