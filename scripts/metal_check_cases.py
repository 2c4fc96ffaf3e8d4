# klayout -zz -r scripts/metal_check_cases.py -rd good=FILE.gds -rd bad=FILE.gds
import pya

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
# minimum width and spacing in nm, and whether the layer's wires run along x
MINIMA = {"M1": (18, False), "M2": (18, True), "M3": (18, False), "M4": (24, True),
          "M5": (24, False), "M6": (32, True), "M7": (32, False)}
LENGTH = 400


def wire(cell, layout, name, x, y, along, width, length=LENGTH):
    """A wire from (x, y) along its layer's direction, in nm."""
    layer = layout.layer(LAYERS[name], 0)
    box = pya.Box(x, y, x + length, y + width) if along else pya.Box(x, y, x + width, y + length)
    cell.shapes(layer).insert(box)


def pair(cell, layout, name, x, y, width, gap):
    """Two parallel wires of one width, gap apart."""
    minimum, along = MINIMA[name]
    wire(cell, layout, name, x, y, along, width)
    if along:
        wire(cell, layout, name, x, y + width + gap, along, width)
    else:
        wire(cell, layout, name, x + width + gap, y, along, width)


def tip_to_side(cell, layout, name, x, y, gap):
    """A wire whose end faces a crossing jog's long side, gap apart."""
    minimum, along = MINIMA[name]
    wire(cell, layout, name, x, y, along, minimum, 200)
    if along:
        wire(cell, layout, name, x + 200 + gap, y - 100, False, minimum, 218)
    else:
        wire(cell, layout, name, x - 100, y + 200 + gap, True, minimum, 218)


def write(path, faults):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("metal_check_case")
    # Wires at the minima on every layer
    for row, name in enumerate(LAYERS):
        minimum, _ = MINIMA[name]
        y = row * 2000
        pair(cell, layout, name, 0, y, minimum, minimum)
        tip_to_side(cell, layout, name, 1000, y + 200, minimum)
    # One fault per rule, far from the rest. The M2 wire's end 12 nm from a
    # jog is a gap that the kit's deck leaves out.
    if faults:
        pair(cell, layout, "M1", 4000, 0, 18, 16)
        tip_to_side(cell, layout, "M2", 4000, 2200, 12)
        wire(cell, layout, "M2", 6000, 2000, True, 14)
        pair(cell, layout, "M3", 4000, 4000, 18, 15)
        pair(cell, layout, "M4", 4000, 6000, 24, 20)
        pair(cell, layout, "M5", 4000, 8000, 24, 20)
        wire(cell, layout, "M6", 4000, 10000, True, 28)
        pair(cell, layout, "M7", 4000, 12000, 32, 28)
    layout.write(path)


write(good, False)  # noqa: F821 (set by klayout -rd)
write(bad, True)  # noqa: F821
