"""Draws the placed cells of a DEF coloured by unit, with the SRAMs hatched, as a PNG."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_scatter", "#d62728"),
    ("u_readout", "#ff7f0e"),
    ("u_window", "#2ca02c"),
    ("u_ingest", "#17becf"),
    ("u_load", "#9467bd"),
    ("u_register_port", "#8c564b"),
    ("gen_bank", "#1f77b4"),
    ("spare", "#000000"),
    ("other", "#c7c7c7"),
    ("macro", "#bcbd22"),
]
COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


def cell_sizes(lef_folder):
    sizes = {}
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef"):
        macro = None
        for line in open(os.path.join(lef_folder, name)):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def unit_of(name, master):
    if master.startswith("fakeram"):
        return "macro"
    for unit, _ in UNITS:
        if name.startswith(unit):
            return unit
    return "other"


def main(def_file, png_file):
    sizes = cell_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}

    # CELLS
    die = None
    in_components = False
    for line in open(def_file):
        if line.startswith("DIEAREA"):
            numbers = [int(number) for number in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        found = COMPONENT.match(line) if in_components else None
        if not found:
            continue
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        if master.startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        width, height = sizes.get(master, (0.2, 0.27))
        box = db.Box(x, y, x + int(width * 1000), y + int(height * 1000))
        top.shapes(layers[unit_of(name, master)]).insert(box)

    # OUTLINE
    corners = [db.Point(die.left, die.bottom), db.Point(die.right, die.bottom), db.Point(die.right, die.top),
               db.Point(die.left, die.top), db.Point(die.left, die.bottom)]
    top.shapes(layers["other"]).insert(db.Path(corners, 300))

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "top"
    view.clear_layers()
    for number, (unit, colour) in enumerate(UNITS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 5 if unit == "macro" else 0
        properties.name = unit
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 2000, 420)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
