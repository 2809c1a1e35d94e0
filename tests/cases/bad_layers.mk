# Flow settings with signals routed up into the supply layers (must fail check_floorplan)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
