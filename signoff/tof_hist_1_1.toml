include = ["signoff/tof_hist.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]

# release 1.1, the saturation flag brought into the routed 1.0 layout
# make rel-sources applies the change to a copy of the sources and writes its design file.
design = "build/tof_hist_1_1/design.json"

[vars]
decks = "main"

[files]
synth = "build/tof_hist_1_1/synth/synth.v"
def = "build/tof_hist_1_1/final.def"
gds = "build/tof_hist_1_1/final.gds"

[frozen]
start = "build/tof_hist/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_34420_", "u_engine.accumulate_saturated$_DFF_PP0_", "u_engine.u_divider.*_saturated$_DFF_PP0_",
          "u_engine.u_filter.*_saturated$_DFF_PP0_", "u_engine.u_search.saturated$_DFF_PP0_"]
reason = "_34420_ drove only the data input of the engine's word register bit 57, which the change replaces, and was removed with it; the twelve new flops are new sinks of the clock tree"

# Bounds from the synthesized difference: twelve new registers and sixteen cone cells, so
# 28 cells, with up to 32 more for hold, drive and antenna repair of the changed paths, and
# one cell removed. About 100 nets get new pins (28 new nets, some 20 register outputs that
# feed the cones, and the clock, reset, scan enable and chain nets of twelve flops), and the
# router may move neighbours' wires where it makes room.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
