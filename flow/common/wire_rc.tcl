source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree runs on M4 to
# M6 at 12 to 20 ohm/um.
set_wire_rc -clock -layer M5

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of a level with straps there. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
