# ============================================================================
# picture.py : draws the unit boxes of picture.tcl with KLayout
# ============================================================================
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Unit, colour and legend text, in legend order
UNITS = [
    ("ingest",        0xE6194B, "hit ingest"),
    ("bank_writer",   0xFFE119, "bank writer"),
    ("former",        0xF58231, "doublet former"),
    ("predictor",     0x911EB4, "predictor"),
    ("queue",         0x42D4F4, "doublet queue"),
    ("engine_0",      0x4363D8, "gather engine 0"),
    ("engine_1",      0x469990, "gather engine 1"),
    ("lane_0",        0x3CB44B, "fit lane 0"),
    ("lane_1",        0xBFEF45, "fit lane 1"),
    ("configuration", 0x9A6324, "configuration"),
    ("clock",         0xA9A9A9, "clock tree and other"),
]
SLICE_COLOUR = 0x000000
MACRO_FRAME  = 0x000000
BACKGROUND   = "#ffffff"
LEGEND_ROWS  = 4


def tint(colour, share=0.45):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(255 - share * (255 - channel)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def read_boxes(path):
    die = None
    cells, macros, slices = [], [], []
    with open(path) as boxes:
        for line in boxes:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1:5])
                continue
            kind, unit = fields[0], fields[1]
            box = tuple(float(value) for value in fields[2:6])
            if unit == "other":
                unit = "clock"
            {"cell": cells, "macro": macros, "slice": slices}[kind].append((unit, box))
    if die is None or not cells or not slices:
        sys.exit(f"picture: {path} lacks the die, the cells or the bit-slice registers")
    return die, cells, macros, slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, required=True)
    args = parser.parse_args()

    die, cells, macros, slices = read_boxes(args.boxes)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")

    def um(box):
        return db.DBox(*box)

    # Layers: cells and macros of each unit, slices, frames, legend text
    layers = {}
    for number, (unit, _, _) in enumerate(UNITS, start=1):
        layers[unit] = layout.layer(number, 0)
    macro_layers = {unit: layout.layer(number, 1) for number, (unit, _, _) in enumerate(UNITS, start=1)}
    slice_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer  = layout.layer(102, 0)

    for unit, box in cells:
        top.shapes(layers[unit]).insert(um(box))
    for unit, box in macros:
        top.shapes(macro_layers[unit]).insert(um(box))
        top.shapes(frame_layer).insert(db.DPath([db.DPoint(box[0], box[1]), db.DPoint(box[2], box[1]),
                                                 db.DPoint(box[2], box[3]), db.DPoint(box[0], box[3]),
                                                 db.DPoint(box[0], box[1])], 0.3))
    for _, box in slices:
        top.shapes(slice_layer).insert(um(box))
    x0, y0, x1, y1 = die
    top.shapes(frame_layer).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                             db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))

    # Legend under the die
    entries = [(layers[unit], text) for unit, _, text in UNITS]
    entries.append((macro_layers["engine_0"], "macro, pale unit colour"))
    entries.append((slice_layer, "bit-slice register"))
    columns = -(-len(entries) // LEGEND_ROWS)
    pitch_x = (x1 - x0) / columns
    pitch_y = 4.0
    legend_top = y0 - 3.0
    for index, (layer, text) in enumerate(entries):
        column, row = divmod(index, LEGEND_ROWS)
        left = x0 + column * pitch_x
        bottom = legend_top - (row + 1) * pitch_y
        top.shapes(layer).insert(db.DBox(left, bottom, left + 2.5, bottom + 2.5))
        label = db.DText(text, db.DTrans(db.DVector(left + 3.5, bottom + 1.25)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-text-size", "2.6")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("bitmap-oversampling", "2")

    # The last layer in the list is drawn on top
    def add_layer(layer, colour, pattern=0, width=0):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for unit, colour, _ in UNITS:
        add_layer(layers[unit], colour)
    for unit, colour, _ in UNITS:
        add_layer(macro_layers[unit], tint(colour))
    add_layer(slice_layer, SLICE_COLOUR)
    add_layer(frame_layer, MACRO_FRAME)
    add_layer(text_layer, 0x000000)

    legend_bottom = legend_top - LEGEND_ROWS * pitch_y - 1.0
    margin = 1.0
    area = db.DBox(x0 - margin, legend_bottom, x1 + margin, y1 + margin)
    view.zoom_box(area)
    height = round(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {len(cells)} cells, {len(macros)} macros, {len(slices)} bit-slice registers in {args.out}")


if __name__ == "__main__":
    main()
