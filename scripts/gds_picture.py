# Picture of a GDS for runs/ and the README: klayout -zz -r scripts/gds_picture.py
#   -rd gds=FILE -rd png=FILE -rd width=PIXELS [-rd straps=faint|none]
import klayout.db as db
import klayout.lay as lay

# Metal layers and their colours, lowest first, so upper layers lie on top. M8 and M9
# carry only the supply straps, which hide everything below them unless drawn faint.
METALS = [(19, 0x2060c0), (20, 0xc02020), (30, 0x20a040), (40, 0xc0a000), (50, 0x8040c0),
          (60, 0x00a0a0), (70, 0xe07000)]
STRAPS = [(80, 0x606060), (90, 0x303030)]

try:
    straps
except NameError:
    straps = "full"

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

# Only the drawn metal: the default layer list would add the pin labels, whose text
# the viewer draws beyond the die's edge
view.clear_layers()
layers = METALS + ([] if straps == "none" else STRAPS)
for layer, colour in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.transparent = False
    if straps == "faint" and (layer, colour) in STRAPS:
        node.dither_pattern = 13
        node.width = 0
    else:
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = view.box()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
