"""Draws a placed database as boxes coloured by unit and saves a small PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# The first prefix that an instance name starts with gives its colour.
UNITS = [
    ("buffer", "#1f77b4"),
    ("envelope_unit", "#ff7f0e"),
    ("power", "#8c564b"),
    ("bank", "#2ca02c"),
    ("TAP", "#d62728"),
    ("output_unit", "#9467bd"),
    ("u_lane", "#7f7f7f"),
    ("u_coef_ram", "#17becf"),
    ("u_capture", "#bcbd22"),
    ("u_sequencer", "#e377c2"),
    ("u_axi_slave", "#ff9896"),
    ("u_register_file", "#ff9896"),
    ("u_memory_access", "#c5b0d5"),
]
OTHER = "#c7c7c7"
SPARE = "#202020"


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main(boxes_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(colour):
        if colour not in layers:
            number = len(layers) + 1
            layers[colour] = (number, layout.layer(number, 0))
        return layers[colour][1]

    scale = 1.0
    die_width = 0
    spares = []
    with open(boxes_path) as boxes:
        for line in boxes:
            words = line.split()
            kind = words[0]
            x0, y0, x1, y1 = (int(word) for word in words[1:5])
            if kind == "die":
                scale = 1000.0 / int(words[5])
                outline = layout.layer(100, 0)
                box = db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
                die_width = box.width()
                top.shapes(outline).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1], 200))
                continue
            box = db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
            if kind == "pin":
                top.shapes(layer("#000000")).insert(box.enlarged(300, 300))
            elif kind == "spare":
                spares.append(box)
            else:
                top.shapes(layer(colour_of(words[5]))).insert(box)

    # Spare groups are a few microns wide, so each is drawn as a marker of
    # a fixed share of the die, on top of the cells.
    if spares:
        size = int(die_width * 4 / width)
        for box in spares:
            centre = box.center()
            marker = db.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size)
            top.shapes(layer(SPARE)).insert(marker)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    for colour, (number, _) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0@1"
    properties.frame_color = 0
    properties.fill_color = 0
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = max(1, int(width * bbox.height() / max(bbox.width(), 1e-9)))
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 480)
