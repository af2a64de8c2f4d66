import pya

# colours by unit
colours = {
    "macro": 0xb0b0b0,
    "u_pyramid": 0x2a6fdb,
    "u_weight_upsample": 0x20a0a0,
    "u_block_engine": 0xd0602a,
    "u_decimator": 0xe0a020,
    "u_video_in": 0x3aa03a,
    "u_video_out": 0x8a3ab0,
    "u_regs": 0xc02060,
    "u_param_sync": 0xc02060,
}
other = 0xc8c8c8

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}
die = None
with open(listing) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        box = pya.DBox(*[float(value) for value in fields[1:5]])
        if kind == "die":
            die = box
            continue
        key = kind if kind in colours else ("u_sram" if kind.startswith("u_sram") else "other")
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[key]).insert(box)
outline = layout.layer(100, 0)
top.shapes(outline).insert(die)

layout.write(scratch)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
view.clear_layers()
order = sorted(layers.items(), key=lambda item: item[0] != "other")
for key, layer in order + [("die", outline)]:
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@1"
    colour = colours.get(key, 0x404040 if key == "die" else (0x7090c0 if key == "u_sram" else other))
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if key != "die" else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_box(die.enlarged(20, 20))
view.save_image(image, int(width), int(height))
