# 1,024 bins a channel
DESIGN_FILE = designs/tof_hist_1k.json
export DESIGN_NICKNAME = tof_hist_1k
export SRAM = RM_IHPSG13_2P_1024x16_c2_bm_bist

# the derivative's one grade
export CORE_PERIOD = 8.70

# floorplan
# outline from the RTL frozen at 834b4fc, 52.8% at the start of placement
export DIE_AREA = 0 0 2462.40 1549.80
export CORE_AREA = 9.60 11.34 2452.80 1538.46

# spare clusters: 9 and 7 for the central and north bands, 289 and 143 um tall, and more
# beside the bank rows, which are 385 um tall
export SPARE_CENTRAL_CLUSTERS = 9
export SPARE_NORTH_CLUSTERS = 7
export SPARE_CHANNEL_CLUSTERS = 1
