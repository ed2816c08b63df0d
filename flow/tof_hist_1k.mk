# 1,024 bins a channel
DESIGN_FILE = designs/tof_hist_1k.json
export DESIGN_NICKNAME = tof_hist_1k
export SRAM = RM_IHPSG13_2P_1024x16_c2_bm_bist

# functional clock, 115 MHz only
export CORE_PERIOD = 8.70

# floorplan
# 53% starting utilization at 1.6:1, with the margins of the 512-bin build (the
# specification, Outline and floorplan of the 1,024-bin build)
export DIE_AREA = 0 0 2462.40 1549.80
export CORE_AREA = 9.60 11.34 2452.80 1538.46

# spare clusters in the central and north bands (9 and 7 for bands 289 and 143 um tall),
# and in the channels beside the 385 um bank rows and below the inner channels
export SPARE_CENTRAL_CLUSTERS = 9
export SPARE_NORTH_CLUSTERS = 7
export SPARE_CHANNEL_CLUSTERS = 1
