"""Picture of a routed level from its DEF with the spare groups marked in red."""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = sys.argv[4:]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_pin_names = False
    config.produce_pins = False
    config.produce_obstructions = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Group boxes from the placed spare cells, in DEF units
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for match in re.finditer(r"^\s+- spare_([^_ ]+)_\S+ \S+ \+ FIXED \( (\d+) (\d+) \)", text, re.M):
        group, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        box = boxes.setdefault(group, [x, y, x, y])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x)
        box[3] = max(box[3], y)
    if not boxes:
        print(f"no spare group in {def_path}")
        return 1
    marker = layout.layer(250, 0)
    scale = 1.0 / (units * layout.dbu)
    margin = 12 * units
    for box in boxes.values():
        top.shapes(marker).insert(db.Box(int((box[0] - margin) * scale), int((box[1] - margin) * scale),
                                         int((box[2] + margin + 14 * units) * scale),
                                         int((box[3] + margin + 4 * units) * scale)))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    for layer_index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        if (info.layer, info.datatype) == (250, 0):
            node.fill_color = node.frame_color = 0xd00000
            node.dither_pattern = 0
        else:
            node.fill_color = node.frame_color = 0x909090
            node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image, width, height)
    print(f"{len(boxes)} spare groups marked in {image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
