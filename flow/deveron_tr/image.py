# klayout -zz -r image.py -rd data=FILE.tsv -rd out=FILE.png [-rd straps=1]
import os
import re

import pya

GROUPS = [
    ("hub", ("u_smp", "u_hist", "u_phase", "u_clk", "u_set", "u_pilot"), 0x1f77b4),
    ("broadcast", ("u_bcast",), 0xff7f0e),
    ("coefficient banks", ("u_coef",), 0x2ca02c),
    ("compactor", ("u_comp",), 0xd62728),
    ("detector", ("u_det",), 0x9467bd),
    ("ring node", ("u_ring",), 0x8c564b),
    ("other", ("",), 0x7f7f7f),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("deveron_tr")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def insert_label(text, box, size_um):
    label = pya.Text(text, pya.Trans(pya.Vector(box.center().x, box.center().y)))
    label.size = int(size_um * 1000)
    label.halign = pya.Text.HAlignCenter
    label.valign = pya.Text.VAlignCenter
    top.shapes(layer("labels")).insert(label)


with open(data) as rows:
    for row in rows:
        kind, name, extra, x0, y0, x1, y1 = row.rstrip("\n").split("\t")
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            top.shapes(layer("die")).insert(box)
        elif kind == "block":
            top.shapes(layer("macros")).insert(box)
            bank = re.match(r"u_coef(\d)/u_ram_(a|b)", name)
            label = f"{bank.group(2).upper()}{bank.group(1)}" if bank else name.replace("u_", "")
            insert_label(label, box, 4.0 if bank else 6.0)
        elif kind == "blockage":
            top.shapes(layer("blockage")).insert(box)
        elif kind == "pin":
            top.shapes(layer("pins")).insert(box.enlarged(300, 300))
        elif kind == "strap":
            if "straps" in globals():
                top.shapes(layer("strap " + extra)).insert(box)
        elif not extra.startswith("TAPCELL"):
            group = next(g for g, prefixes, _ in GROUPS if any(name.startswith(p) for p in prefixes))
            top.shapes(layer(group)).insert(box)

# LEGEND
# Right of the die, one swatch a group.
die = top.bbox()
for number, (name, _, _) in enumerate(GROUPS):
    y = die.top - 20000 - number * 12000
    swatch = pya.Box(die.right + 8000, y, die.right + 16000, y + 8000)
    top.shapes(layer(name)).insert(swatch)
    label = pya.Text(name, pya.Trans(pya.Vector(die.right + 20000, y + 4000)))
    label.size = 6000
    label.valign = pya.Text.VAlignCenter
    top.shapes(layer("labels")).insert(label)

scratch = out + ".gds"
layout.write(scratch)

view = pya.LayoutView()
view.load_layout(scratch, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.clear_layers()


def show(name, colour, dither, width=1):
    if name not in layers:
        return
    info = layout.get_info(layers[name])
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.name = name
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


show("die", 0x000000, 1, 2)
show("blockage", 0xc00000, 9)
for strap, colour in (("strap M7", 0x66cccc), ("strap M8", 0xcccc66), ("strap M9", 0xcc66cc)):
    show(strap, colour, 1)
for name, _, colour in GROUPS:
    show(name, colour, 0)
show("macros", 0x000000, 1, 2)
show("pins", 0x000000, 0)
show("labels", 0x000000, 0)

view.max_hier()
frame = top.dbbox()
view.zoom_box(pya.DBox(frame.left - 5, frame.bottom - 5, frame.right + 75, frame.top + 5))
view.save_image(out, int(globals().get("width", 1800)), int(globals().get("height", 1600)))
os.remove(scratch)
