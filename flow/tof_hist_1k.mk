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

# spare gate taps: the clusters in the channels and below them sit far from any leaf with
# room for a load. On the first layout seven gates came 14 to 78 ps past the 100 ps window,
# late, with no net in reach to take them earlier, and a gate moved onto a net above the
# leaves slowed every leaf below it by up to 0.12 ns. The taps aim at 50 ps, take leaf nets
# alone, move a gate only to a leaf with no other spare gate, try again from the routed
# timing for up to four rounds, and give a late gate's leaf a stronger buffer where no leaf
# serves.
export SPARE_TAP_GOOD = 0.05
export SPARE_TAP_ROUNDS = 4
export SPARE_TAP_NETS = clknet_leaf_*
export SPARE_TAP_STRONGER = sg13g2_buf_8

# speed grades with their sign-off configurations, and the own checks that make signoff runs
GRADES = 115
SIGNOFF_115 = tof_hist_1k
OWN_CHECKS = insertion-delay scan-shift reset-check power ir-estimate check-floorplan check-floorplan-final \
  view-check worst-paths bank-pins
OWN_CASES = insertion-delay-cases

# columns of doc/scan_chains.csv that the chains must match, and must not
SCAN_COLUMN = tof_hist_1k
SCAN_OTHER_COLUMN = release 4.0
# The 1024x16's read needs -0.35 ns of advance at 8.70 ns, so the case raises it by more.
BANK_ADVANCE_RAISE = 1.5
SPARE_TABLE = doc/spares_1k.csv
# make power-phases measures this layout's phases; the estimate of a 1,024-bin readout
# from the 512-bin layout's phases has no meaning here
POWER_PHASES_ESTIMATE =
LAYOUT_PICTURE = doc/layout_1k.png
