import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_pins = False
routed = pya.Layout()
routed.read(def_file, options)
top = routed.top_cell()

# signal wires by layer from the top cell alone, and the die outline
colours = {
    "M2": 0x3060d0,
    "M3": 0x30a050,
    "M4": 0xd08020,
    "M5": 0xb03090,
    "M6": 0xd03030,
}
picture = pya.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell("picture")
die = picture.layer(1, 0)
canvas.shapes(die).insert(top.bbox())
for number, name in enumerate(colours, 2):
    target = picture.layer(number, 0)
    for info in routed.layer_infos():
        if info.name == name:
            canvas.shapes(target).insert(top.shapes(routed.layer(info)))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
node = pya.LayerPropertiesNode()
node.source = "1/0"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
for number, (name, colour) in enumerate(colours.items(), 2):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 1030)
