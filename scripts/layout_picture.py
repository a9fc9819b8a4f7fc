# Layout picture from placement boxes

# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE.tsv -rd png=FILE.png -rd width=900
import pya

colors = {
    "macro": 0x808080, "apb": 0xd62728, "sequencer": 0xff7f0e, "output": 0x9467bd, "other": 0x2ca02c,
    "lane0": 0x1f77b4, "lane1": 0x17becf, "lane2": 0x1f77b4, "lane3": 0x17becf,
    "lane4": 0x1f77b4, "lane5": 0x17becf, "lane6": 0x1f77b4, "lane7": 0x17becf, "eco": 0x000000,
}

# Read the boxes into one layer per group
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}
die = None
with open(boxes) as handle:
    for line in handle:
        group, *values = line.split("\t")
        x0, y0, x1, y1 = (float(v) for v in values)
        if group == "die":
            die = pya.DBox(x0, y0, x1, y1)
            group = "die"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))

# Draw each group in its colour, the die as an outline
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for group, layer in layers.items():
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    color = colors.get(group, 0x000000)
    props.fill_color = color
    props.frame_color = color if group != "die" else 0x000000
    props.dither_pattern = 0 if group not in ("die", "macro") else (1 if group == "die" else 2)
    props.transparent = group == "die"
    view.insert_layer(view.end_layers(), props)

# Save at the requested width, keeping the die's aspect ratio
pixels_x = int(width)
pixels_y = max(1, int(pixels_x * die.height() / die.width()))
view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
view.save_image(png, pixels_x, pixels_y)
print(f"Wrote {png} ({pixels_x} x {pixels_y})")
