"""Draw a GDS as a PNG with its metal layers, for the run records."""

import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
# Optional width in pixels; the height keeps the 1600 x 1240 proportion.
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# ASAP7 metal and via layers, GDS numbers as in the kit's layer map
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
COLOURS = {"M1": 0x8080ff, "M2": 0x4040ff, "M3": 0x40c040, "M4": 0xff4040, "M5": 0xc0c000,
           "M6": 0xc040c0, "M7": 0x40c0c0, "M8": 0x808080, "M9": 0x404040}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
for name, number in METALS.items():
    if layout.find_layer(number, 0) is None:
        continue
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = COLOURS[name]
    node.frame_color = COLOURS[name]
    node.dither_pattern = 1
    node.visible = name not in ("M8", "M9")
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, width * 1240 // 1600)
print(f"wrote {png}")
