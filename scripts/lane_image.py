# klayout -zz -r scripts/lane_image.py -rd gds=FILE.gds -rd lyp=FILE.lyp -rd out=FILE.png
import pya

WIDTH = 640

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the routing layers and the die are shown: the cells' own layers and
# the fill would hide the wiring.
shown = {"M2", "M3", "M4", "M5", "M6", "Die"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    props.visible = len(words) > 4 and words[3] in shown and words[4] in ("drawing", "Area")
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(out, WIDTH, height)
print(f"lane image: {out}, {WIDTH} x {height}")
