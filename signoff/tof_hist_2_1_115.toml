include = ["signoff/tof_hist.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]

# release 2.1 at 115 MHz, on the layout that signoff/tof_hist_2_1.toml signs off at 140 MHz
# make rel-design-115 writes the copy's design file with the grade's period.
design = "build/tof_hist_2_1/design_115.json"

[vars]
decks = "main"
layout = "tof_hist_2_1"

[files]
synth = "build/$layout/synth/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

# The bench checks the bank access rule at the macro's pins through its own model of the macro,
# which wraps the kit's core.
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["build/tof_hist_2_1/src/tb/bank_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.70" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "build/tof_hist/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["rebuffer4420", "rebuffer4441", "rebuffer4449", "rebuffer7421",
          "clkbuf_leaf_10_clk", "clkbuf_leaf_16_clk", "clkbuf_leaf_20_clk", "clkbuf_leaf_21_clk",
          "clkbuf_leaf_23_clk", "clkbuf_leaf_24_clk", "clkbuf_7_0__f_clk", "clkbuf_7_3_0_clk",
          "clkbuf_7_4_0_clk", "clkbuf_8_2__f_clk", "clkbuf_8_3__f_clk",
          "g_channel[0].u_update.u_ram.u_sram", "g_channel[1].u_update.u_ram.u_sram",
          "g_channel[2].u_update.u_ram.u_sram", "g_channel[3].u_update.u_ram.u_sram",
          "g_channel[4].u_update.u_ram.u_sram", "g_channel[5].u_update.u_ram.u_sram",
          "g_channel[6].u_update.u_ram.u_sram", "g_channel[7].u_update.u_ram.u_sram"]
reason = "the four rebuffers drove only the port A enables of their banks, which the change takes from the new cones, and were removed; the eight banks are clock sinks whose B_CLK moved onto the net of the bank read buffer that drives their A_CLK, so the six leaf buffers that drove only B_CLK pins, and the five buffers above them that fed nothing else, were left without a load and removed"

# The same layout and change as signoff/tof_hist_2_1.toml, with the same bounds. The cones
# of the sixteen changed enable pins come to 133 cells once the nets that the 2.0 layout already has are reused, and repair of the
# new nets and the eight moved clock pins may add up to three cells a bank, so 157. The
# cells that the change can leave without loads are the repair buffers that drove nothing
# but a bank's two enable pins, at most one a bank, and the clock tree buffers that drove
# only B_CLK pins, eleven in the 2.0 database (six leaves and five above them), so 19. The
# first complete layout kept those eleven under a bound of 8. They are now removed, as the
# tree step removes repeaters left without a load. About 335 nets get new or fewer
# pins (133 new nets, 168 nets that feed the cones, the sixteen enable pins' old nets, and
# the six leaves and eight bank read clock nets of the moved pins), and the router may move
# neighbours' wires where it makes room.
[[goal]]
figure = "cells_added"
max = 157

[[goal]]
figure = "cells_removed"
max = 19

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
