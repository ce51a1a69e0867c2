# Layout picture from instance boxes
#
# Run as: klayout -zz -r scripts/layout_image.py -rd boxes=X.txt -rd png=Y.png

import pya

# Draw the die, the standard cells and the macros as boxes
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {"die": picture.layer(1, 0), "cell": picture.layer(2, 0), "macro": picture.layer(3, 0)}
with open(boxes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        canvas.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Colour the three layers
for number, frame, fill, stipple in ((1, 0x000000, 0xffffff, 1), (2, 0x4a78c8, 0x4a78c8, 0),
                                     (3, 0x404040, 0xb0b0b0, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 760)
print(f"image: {png} written")
