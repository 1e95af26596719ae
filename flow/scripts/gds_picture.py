# ---------------------------------------------------------------------------
# gds_picture.py  Small PNG of a routed layout, drawn by KLayout from its GDS
# ---------------------------------------------------------------------------
#
#   klayout -zz -rd gds=FILE.gds -rd png=FILE.png -rd width=800 \
#           -rd layers=M2,M3,M4,M5 -r flow/scripts/gds_picture.py
#
# Only the metal layers named are drawn, each in its own colour, so that the
# routing and the macros' keep-outs show at a glance.

import pya

# ASAP7 GDS numbers of the routing layers (layer, datatype)
METALS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0),
    "M5": (50, 0), "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0),
}
COLOURS = {
    "M1": 0x8080ff, "M2": 0x3050ff, "M3": 0x20c020, "M4": 0xffa020,
    "M5": 0xe03030, "M6": 0xc040c0, "M7": 0x20c0c0, "M8": 0x808080, "M9": 0x404040,
}

gds_file = gds        # noqa: F821  (set by -rd)
png_file = png        # noqa: F821
size_x = int(width)   # noqa: F821
names = layers.split(",")  # noqa: F821

view = pya.LayoutView()
view.set_config("background-color", "#101018")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds_file, False)
view.max_hier()

# Replace the default layer list by the chosen metals
view.clear_layers()
for name in names:
    layer, datatype = METALS[name]
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = COLOURS[name]
    props.frame_color = COLOURS[name]
    props.dither_pattern = 0
    props.transparent = False
    props.name = name
    view.insert_layer(view.end_layers(), props)

# The picture takes the die's proportions, since the view's own box does not
box = view.cellview(index).cell.dbbox()
size_y = max(1, int(size_x * box.height() / box.width()))
view.resize(size_x, size_y)
view.zoom_box(box)
view.save_image(png_file, size_x, size_y)
print(f"wrote {png_file} ({size_x} x {size_y}) from {gds_file}")
