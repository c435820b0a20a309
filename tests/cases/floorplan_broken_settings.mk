# Broken settings for the floorplan check

export MAX_ROUTING_LAYER = TopMetal1
export SRAM_ROUTING_LAYERS = Metal4 Metal5
export SRAM_CHANNEL = 110
export FLOORPLAN_UTILIZATION = 0.60 0.65
export SPARE_MIN_CLUSTERS = 100
export SPARE_REACH = 140
