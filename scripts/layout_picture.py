# Draw the boxes of layout_boxes.tcl to a PNG:
# klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE -rd width=PIXELS
import pya

styles = {
    "die": (0xffffff, 0x000000),
    "logic": (0x9ab8d8, 0x9ab8d8),
    "buffer": (0xe0b040, 0xe0b040),
    "flop": (0x3a6ea5, 0x3a6ea5),
    "tap": (0x808080, 0x808080),
    "macro": (0xc05050, 0x802020),
    "pin": (0x000000, 0x000000),
    "new": (0xe02020, 0x800000),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
aspect = 1.0
for line in open(boxes):
    kind, *numbers = line.split()
    box = pya.Box(*map(int, numbers))
    top.shapes(layers[kind]).insert(box)
    if kind == "die":
        aspect = box.height() / box.width()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, kind in enumerate(styles):
    fill, frame = styles[kind]
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(int(width) * aspect))
