# expect: 13 spares: missing (sg13g2_slgcp_1), such as spare_gate_25
export SPARE_CENTRAL_CLUSTERS = 9
export SPARE_NORTH_CLUSTERS = 6
export SPARE_CHANNEL_CLUSTERS = 1
export DIE_AREA = 0 0 2104.32 1326.78
export CORE_AREA = 9.60 11.34 2094.72 1315.44
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
