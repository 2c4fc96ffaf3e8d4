# The platform gives M8 and M9 no resistance, and the supply analysis of the
# final report stops on the top's straps there (PSM-0021). They get the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
