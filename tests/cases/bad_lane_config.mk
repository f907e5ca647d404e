# A lane configuration that routes one layer too high; the floorplan check must reject it
export MAX_ROUTING_LAYER = M7
