import os
import pya

boxes_path = os.environ["IMAGE_BOXES"]
layout_png = os.environ["IMAGE_LAYOUT"]
density_png = os.environ["IMAGE_DENSITY"]
bin_size = 5.0

# BOXES
shapes = []
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *values = line.split()
        shapes.append((kind, [float(value) for value in values]))
die = next(values for kind, values in shapes if kind == "die")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kofu_tme")
colors = {"die": 0x808080, "macro": 0x4060c0, "tap": 0x606060, "flop": 0xe08020,
          "logic": 0x40a040, "buffer": 0xc03030, "pin": 0xffff00}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}


def box(values):
    return pya.DBox(*values)


for kind, values in shapes:
    if kind == "die":
        top.shapes(layers[kind]).insert(box(values).enlarged(0.01, 0.01))
    top.shapes(layers[kind]).insert(box(values))

# DENSITY
# Cell area over each bin's free area, in ten steps of 10%.
columns = int((die[2] - die[0]) / bin_size) + 1
rows = int((die[3] - die[1]) / bin_size) + 1
cell_area = [[0.0] * columns for _ in range(rows)]
blocked = [[0.0] * columns for _ in range(rows)]
for kind, values in shapes:
    if kind in ("die", "pin"):
        continue
    x0, y0, x1, y1 = values
    for row in range(int(y0 / bin_size), min(rows, int(y1 / bin_size) + 1)):
        for column in range(int(x0 / bin_size), min(columns, int(x1 / bin_size) + 1)):
            overlap_x = min(x1, (column + 1) * bin_size) - max(x0, column * bin_size)
            overlap_y = min(y1, (row + 1) * bin_size) - max(y0, row * bin_size)
            if overlap_x > 0 and overlap_y > 0:
                target = blocked if kind == "macro" else cell_area
                target[row][column] += overlap_x * overlap_y
steps = [layout.layer(100 + step, 0) for step in range(10)]
for row in range(rows):
    for column in range(columns):
        free = bin_size * bin_size - blocked[row][column]
        if free < 1.0:
            continue
        step = min(9, int(10 * cell_area[row][column] / free))
        top.shapes(steps[step]).insert(pya.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))


def show(view, visible):
    for index, kind in enumerate(colors):
        if kind in visible:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{index + 1}/0"
            properties.fill_color = colors[kind]
            properties.frame_color = colors[kind]
            properties.dither_pattern = 0 if kind in ("macro", "pin") else 1
            view.insert_layer(view.end_layers(), properties)


# PICTURES
width = 800
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))

view = pya.LayoutView()
view.show_layout(layout.dup(), False)
view.clear_layers()
show(view, ("die", "tap", "logic", "buffer", "flop", "macro", "pin"))
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(layout_png, width, height)

view = pya.LayoutView()
view.show_layout(layout.dup(), False)
view.clear_layers()
for step in range(10):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{100 + step}/0"
    shade = int(255 * (1 - step / 9.0))
    properties.fill_color = (255 << 16) | (shade << 8) | shade
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
show(view, ("die", "macro", "pin"))
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(density_png, width, height)
print(f"images: {layout_png} and {density_png}")
