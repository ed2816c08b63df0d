# 1,024 bins a channel
DESIGN_FILE = designs/tof_hist_1k.json
export DESIGN_NICKNAME = tof_hist_1k
export SRAM = RM_IHPSG13_2P_1024x16_c2_bm_bist

# floorplan
# Provisional outline with the margins of the 512-bin build. The outline is set once a
# synthesis of the 1,024-bin RTL gives its cell area.
export DIE_AREA = 0 0 2462.40 1549.80
export CORE_AREA = 9.60 11.34 2452.80 1538.46
