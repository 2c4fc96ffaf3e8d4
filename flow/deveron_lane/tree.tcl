# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, and sized on M5's 19 ohm/um, so that it takes fewer and smaller
# buffers and less insertion delay.
set_wire_rc -clock -layer M5
