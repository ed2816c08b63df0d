# 1,024 bins a channel
DESIGN_FILE = designs/tof_hist_1k.json
export DESIGN_NICKNAME = tof_hist_1k
export SRAM = RM_IHPSG13_2P_1024x16_c2_bm_bist

# the 125 MHz grade, which the 115 MHz sign-off reads on the same layout
export CORE_PERIOD = 8.00

# floorplan
# outline from the RTL frozen at 834b4fc, 52.8% at the start of placement
export DIE_AREA = 0 0 2462.40 1549.80
export CORE_AREA = 9.60 11.34 2452.80 1538.46

# Before the tree, the banks take 0.5 ns of clock advance in the constraints, the need at
# 8.00 ns with the post-tree step's margin. Without it the bank reads were the worst paths
# at placement, and the timing-driven placer left the front ends' and the divider's logic
# strung out: -1.54 ns at placement, against +0.32 ns with it.
export BANK_ADVANCE_ESTIMATE = 0.5

# spare clusters: 9 and 7 for the central and north bands, 289 and 143 um tall, and one
# halfway along each bank row in every channel, so that every cell of a channel lies within
# 200 um of one
export SPARE_CENTRAL_CLUSTERS = 9
export SPARE_NORTH_CLUSTERS = 7
export SPARE_CHANNEL_CLUSTERS = 1
export SPARE_CHANNEL_OFFSETS = 193 193

# clock tree
# The bank clocks are tapped for 0.30 ns of read slack on the placement's estimate. With the
# 0.15 ns of the 512-bin build, bank 5 read -0.045 ns at global route.
export BANK_READ_MARGIN = 0.30
# Each spare gate keeps the leaf that the tree gives it, fed from the tree net that brings
# its flops nearest their regions' arrival on the placement's estimate (flow/spare_leaves.tcl).
export SPARE_GATE_LEAVES = 1

# spare gate taps on the routed layout
# The taps move a leaf's input, aim at 50 ps and try again from the routed timing for up to
# four rounds. A move needs 20 ps of estimated gain and a net with a load within 150 um,
# since a leaf moved 230 um to a register-clock leaf came 0.23 ns earlier than estimated.
# A late gate that no net in reach serves gets a stronger driver on its net.
export SPARE_TAP_GOOD = 0.05
export SPARE_TAP_ROUNDS = 4
export SPARE_TAP_NETS = clknet_*
export SPARE_TAP_STRONGER = sg13g2_buf_8
export SPARE_TAP_REACH = 150
export SPARE_TAP_GAIN = 0.02

# speed grades with their sign-off configurations, and the own checks that make signoff runs:
# those whose figures depend on the clock period at each grade, the rest once
GRADES = 125 115
SIGNOFF_125 = tof_hist_1k_125
SIGNOFF_115 = tof_hist_1k
OWN_CHECKS = scan-shift reset-check check-floorplan check-floorplan-final views-compare
OWN_CASES = scan-shift-cases reset-check-cases power-gates-case check-global-route-cases \
  views-compare-cases spare-reach-cases
GRADE_CHECKS = insertion-delay power ir-estimate view-check worst-paths bank-pins mask-gate glitch
GRADE_CASES = insertion-delay-cases power-breakdown-cases view-check-cases mask-gate-cases glitch-cases

# columns of doc/scan_chains.csv that the chains must match, and must not
SCAN_COLUMN = tof_hist_1k
SCAN_OTHER_COLUMN = release 4.0
# The 1024x16's read needs +0.35 ns of advance at 8.00 ns, so the case raises it by more
# than any bank's advance.
BANK_ADVANCE_RAISE = 1.5
SPARE_TABLE = doc/spares_1k.csv
# make power-phases measures this layout's phases; the estimate of a 1,024-bin readout
# from the 512-bin layout's phases has no meaning here
POWER_PHASES_ESTIMATE =
LAYOUT_PICTURE = doc/layout_1k.png
# the abstract and the models' pins and arcs of release 6.0's views
VIEWS_REFERENCE = tests/fixtures/views_1k_6_0.sha256

# channel cells within the bands' 200 um of a spare cluster
SPARE_CHANNEL_REACH = 200

# glitch share on the 1,024-bin cases
GLITCH_CASES = tests/cases/bins_1024
# latest clk insertion delay at the typical corner, from make insertion-delay on this layout
GLITCH_INPUT_DELAY = 1.319

# release 6.0's routed DEF, which every rebuild of this level must match byte for byte
RELEASE_DEF_RELEASE = 6.0
RELEASE_DEF_SHA256 = 93907ebb56f59335952584f12bd41c8537320419d1ad3732f4af8834803d41a8
