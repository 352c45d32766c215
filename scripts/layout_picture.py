# Layout picture
#
# Run with: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs=LEF,LEF,... -rd out=PNG

import pya

def_file = globals().get("def")
lef_files = [path for path in globals().get("lefs", "").split(",") if path]
out_file = globals().get("out", "layout.png")
width = int(globals().get("width", "900"))

if not def_file or not lef_files:
    raise SystemExit("layout_picture: give -rd def=FILE and -rd lefs=FILE,FILE")

# Read the placed design with its LEF views
print(f"layout_picture: reading {def_file}")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# Draw it with one colour for each layer
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()

# Metal layers by their GDS numbers in the platform's map
colours = {
    12: 0xc0c0c0, 16: 0x7d9cc9, 18: 0x5f86c0,
    20: 0xe0a050, 22: 0xd07840, 24: 0xb85030, 26: 0x70a040, 28: 0x508030,
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    layer = properties.source_layer
    datatype = properties.source_datatype
    if layer in colours and datatype == 0:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0 if layer >= 24 else (9 if layer == 12 else 2)
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save the picture
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(out_file, width, height)
print(f"layout_picture: wrote {out_file} ({width} x {height})")
