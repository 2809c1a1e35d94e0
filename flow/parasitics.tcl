# Irwell-OPC parasitic estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock figure of 51 ohm/um is well above M5's 19, and the tree is routed on M5 to M7.
set_wire_rc -clock -layer M5

# Give the supply layers a resistance
# The platform has none for M8 and M9, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
