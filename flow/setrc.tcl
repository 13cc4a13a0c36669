source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, whose resistance is 12 to 20 ohm/um, so the estimate takes M5.
set_wire_rc -clock -layer M5

# SUPPLY METALS
# M8 and M9 carry only the grid. The platform gives them no resistance, which
# stops the drop analysis, so they get the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
