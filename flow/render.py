# Layout picture

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.produce_regions = True
config.produce_pins = True
config.produce_special_routing = False
config.produce_obstructions = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Colour the layers by kind
palette = {
    "OUTLINE": 0x808080, "Metal1": 0x4040ff, "Metal2": 0xff4040, "Metal3": 0x20a020,
    "Metal5": 0xa040c0,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = palette.get(str(properties.source).split("@")[0].split(".")[0].split(" ")[0])
    if colour is None:
        properties.visible = False
    else:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

# Mark boxes in um from a file when one is given (-rd marks=FILE)
# Each line is x0 y0 x1 y1, with an optional group that picks the colour.
if "marks" in globals():
    cell = view.cellview(0).cell
    layout_object = view.cellview(0).layout()
    mark_colours = {"": 0xff8000, "spare": 0xff8000, "port": 0x00a0a0, "revision": 0xe00000}
    mark_layers = {}
    for line in open(marks):
        fields = line.split()
        if not fields:
            continue
        group = fields[4] if len(fields) > 4 else ""
        if group not in mark_layers:
            mark_layers[group] = 999 - len(mark_layers)
        index = layout_object.layer(pya.LayerInfo(mark_layers[group], 0, "MARKS" + group))
        cell.shapes(index).insert(pya.DBox(*[float(value) for value in fields[:4]]))
    view.add_missing_layers()
    colours = {number: mark_colours.get(group, 0xff8000) for group, number in mark_layers.items()}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if properties.source_layer in colours:
            properties.visible = True
            properties.fill_color = colours[properties.source_layer]
            properties.frame_color = colours[properties.source_layer]
            properties.dither_pattern = 0
            view.set_layer_properties(layer, properties)
        layer.next()

# Zoom to a window in um when one is given (-rd box="x0 y0 x1 y1")
if "box" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in box.split()]))
else:
    view.zoom_fit()
print(f"render: writing {png}")
view.save_image(png, int(width) if "width" in globals() else 1600, int(height) if "height" in globals() else 830)
