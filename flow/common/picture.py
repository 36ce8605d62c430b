import pya

# PICTURE
# Run by klayout -zz -r with -rd gds, width and out. The routing layers M4 to
# M7 are drawn in their own colours, the M9 straps as outlines, and cells and
# macros as boxes.
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#404040")

layers = [
    (40, "#3fae3f", 2), (50, "#4f6fdf", 2),
    (60, "#e0902f", 2), (70, "#d03030", 2), (90, "#707070", 1),
]
for number, colour, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)

top = view.cellview(0).layout().top_cell()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
height = int(int(width) * box.height() / box.width())
view.save_image(out, int(width), height)
print("picture: %s, %s by %d pixels" % (out, width, height))
