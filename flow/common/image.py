import os
import klayout.db as db
import klayout.lay as lay

# KIND: (layer, fill, frame, dither pattern)
STYLE = {
    "die": (0, 0xffffff, 0x000000, 1),
    "logic": (1, 0x9ab8d8, 0x6f8fb3, 0),
    "buffer": (2, 0xf2c14e, 0xc99a2e, 0),
    "flop": (3, 0xd1495b, 0xa8323f, 0),
    "tap": (4, 0xbbbbbb, 0xbbbbbb, 0),
    "macro": (5, 0x4f5d75, 0x2d3142, 0),
    "vdd": (6, 0xe07a5f, 0xe07a5f, 2),
    "vss": (7, 0x3d8361, 0x3d8361, 2),
    "pin": (8, 0x000000, 0x000000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in STYLE.items()}
with open(os.environ["BOX_FILE"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, (number, fill, frame, dither) in STYLE.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.transparent = kind in ("vdd", "vss")
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("IMAGE_WIDTH", "600")), int(os.environ.get("IMAGE_HEIGHT", "1000")))
