# klayout -zz -r scripts/layout_image.py -rd gds=FILE.gds -rd out=FILE.png
import pya

WIDTH = 480

# GDS layer of each routing metal from M3 up, drawn bottom up in solid
# colours, so that the upper layers' wires and the grid's straps stand out.
# M2 and below, and a top's M7 over the lanes, would cover the die at this
# scale.
METALS = [
    ("M3", 30, 0xf4a582),
    ("M4", 40, 0x4daf4a),
    ("M5", 50, 0x377eb8),
    ("M6", 60, 0x984ea3),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

for name, number, colour in METALS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(WIDTH * box.height() / box.width())
view.save_image(out, WIDTH, height)
print(f"layout image: {out}, {WIDTH} x {height}")
