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

# spare gate taps: a gate moves when its flops' estimated offset from their region passes
# 70 ps, in one round
export SPARE_TAP_GOOD = 0.07
export SPARE_TAP_ROUNDS = 1
export SPARE_TAP_NETS = clknet_*
export SPARE_TAP_STRONGER = 

# speed grades with their sign-off configurations, and the own checks that make signoff runs:
# those whose figures depend on the clock period at each grade, the rest once
GRADES = 140 115
SIGNOFF_140 = tof_hist_140
SIGNOFF_115 = tof_hist
OWN_CHECKS = scan-shift reset-check check-floorplan check-floorplan-final views-compare frames-wrap spare-gates \
  access-mutants mask-mutants
OWN_CASES = scan-shift-cases reset-check-cases power-gates-case check-global-route-cases \
  spare-gates-cases views-compare-cases gds-layers-cases check-floorplan-used-cases spare-table-cases
GRADE_CHECKS = insertion-delay power ir-estimate view-check worst-paths bank-pins mask-gate glitch
GRADE_CASES = insertion-delay-cases power-breakdown-cases view-check-cases mask-gate-cases glitch-cases

# columns of doc/scan_chains.csv that the chains must match, and must not
SCAN_COLUMN = release 4.0
SCAN_OTHER_COLUMN = release 3.1
# the bank clock case raises each bank's needed advance by this much (ns)
BANK_ADVANCE_RAISE = 0.5
SPARE_TABLE = doc/spares.csv
LAYOUT_PICTURE = doc/layout.png

# release 4.0's routed layout has channel cells 298.6 um from a spare cluster
SPARE_CHANNEL_REACH = 300
# release 4.0's routed DEF, which every rebuild of this level must match byte for byte
RELEASE_DEF_RELEASE = 4.0
RELEASE_DEF_SHA256 = f0398abcf09b80d0959f17273d6b170c7ba5aafeff8c2a1e8c482f1d9b77cbf3
