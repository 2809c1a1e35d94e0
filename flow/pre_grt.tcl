# Irwell-OPC global route settings

# Route the clock tree on M5 to M7
set_routing_layers -clock M5-M7
