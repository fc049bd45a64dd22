# LAYOUT PICTURE
# Run as: klayout -zz -r layout_image.py -rd layout_def=FILE -rd lefs=A,B,... -rd png=FILE [-rd hide=M8,M9]
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
layout = view.active_cellview().layout()

# LAYERS
# The DEF reader names layers after the LEF, so colours are given here by
# name. Hidden layers (the power mesh) keep the cells and banks in view.
hidden = [name for name in globals().get("hide", "").split(",") if name]
palette = {
    "M1": 0x4060ff, "M2": 0xff4040, "M3": 0x40c040, "M4": 0xffa020, "M5": 0xc040ff,
    "M6": 0x20c0c0, "M7": 0xe0e040, "M8": 0x808080, "M9": 0xa0a0a0,
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or f"{info.layer}/{info.datatype}"
    metal = re.match(r"(M\d|V\d)", name)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.name = name
    base = metal.group(1) if metal else ""
    colour = palette.get(base, palette.get("M" + base[1:], 0xc0c0c0)) if base else 0xc0c0c0
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if base.startswith("V") or name == "OUTLINE" else 5
    node.visible = not any(name.startswith(prefix) for prefix in hidden)
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", "700")), int(globals().get("height", "980")))
