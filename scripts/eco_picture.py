import sys

import klayout.db as db
import klayout.lay as lay

# COLOURS
# Cells by their part in the ECO, wires by layer. An outline cell is drawn
# hollow, and a filled cell gets a black frame, so that two used spares side
# by side stay apart.
CELLS = {
    "other": "#c7c7c7",
    "group": "#505050",
    "joined": "#ff7f0e",
    "used": "#d62728",
}
WIRES = {
    "M1": "#8c564b",
    "M2": "#1f77b4",
    "M3": "#2ca02c",
    "M4": "#9467bd",
    "M5": "#17becf",
    "M6": "#e377c2",
    "M7": "#bcbd22",
}
FRAME = "#000000"


def main(boxes_path, png_path, width):
    shapes = {}
    window = None
    with open(boxes_path) as boxes:
        for line in boxes:
            words = line.split()
            x0, y0, x1, y1 = (int(word) for word in words[1:5])
            if words[0] == "window":
                scale = 1000.0 / int(words[5])
                window = db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
                continue
            box = db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale)) & window
            shapes.setdefault((words[0], words[5]), []).append(box)
    if window is None or not any(kind == "cell" for kind, _ in shapes) or not any(kind == "wire" for kind, _ in shapes):
        sys.exit(f"eco_picture: {boxes_path} holds no window, cell or wire")
    unknown = [name for kind, name in shapes if kind == "wire" and name not in WIRES]
    if unknown:
        sys.exit(f"eco_picture: no colour for layer {' '.join(unknown)}")

    # LAYERS
    # KLayout draws the first layer of the list on top, so the wires come
    # first and the outlines last.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("region")
    view.cellview(index).cell_name = "region"
    order = [("wire", name, colour, colour, 0) for name, colour in WIRES.items()]
    order += [("cell", name, CELLS[name], FRAME, 0) for name in ("used", "joined", "group")]
    order += [("cell", "other", CELLS["other"], CELLS["other"], 1), ("window", "", FRAME, FRAME, 1)]
    shapes[("window", "")] = [window]
    for number, (kind, name, fill, frame, dither) in enumerate(order, start=1):
        target = top.shapes(layout.layer(number, 0))
        for box in shapes.get((kind, name), []):
            target.insert(box)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = 2 if kind == "wire" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = max(1, int(width * window.height() / window.width()))
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 800)
