# 512 bins a channel, release 4.0
DESIGN_FILE = design.json
export DESIGN_NICKNAME = tof_hist
export SRAM = RM_IHPSG13_2P_512x16_c2_bm_bist

# the 140 MHz grade, which the 115 MHz sign-off reads on the same layout
export CORE_PERIOD = 7.14

# floorplan
export DIE_AREA = 0 0 2069.76 1304.10
export CORE_AREA = 9.60 11.34 2060.16 1292.76

# spare clusters: 9 and 6 keep every cell of the central and north bands, 326 and 165 um
# tall, within 200 um of one; the channels need none
export SPARE_CENTRAL_CLUSTERS = 9
export SPARE_NORTH_CLUSTERS = 6
export SPARE_CHANNEL_CLUSTERS = 0
