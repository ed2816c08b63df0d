include = ["signoff/tof_hist_140.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]

# release 3.1 at 140 MHz, the channel mask made on the routed 3.0 layout with metal and vias alone
# make rel-sources applies the change to a copy of the sources and writes its design file.
# signoff/tof_hist_3_1_115.toml judges the same layout at 115 MHz.
design = "build/tof_hist_3_1/design.json"

[vars]
decks = "main"
layout = "tof_hist_3_1"

[files]
synth = "build/$layout/synth/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "build/tof_hist/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# A metal-only change: every cell stays as and where it is.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change gives 116 nets other pins: the 51 that it makes (one for each gate's output of
# the fit and one behind the buffer of channel 0's accept gate), 13 existing nets that gain
# loads (write, address CTRL, three opening nets and the eight write data bits), the eight read
# inputs and the two window nets that gain loads and lose one, the three window nets that only
# lose theirs, the scan outputs of the 16 flops taken, and the 23 tie nets whose loads leave.
# Every other net is held, but the router still moves a neighbour's wire where a new one
# needs the room beside a pin; the first layouts moved 19 and 17, and the bound leaves twice
# that.
[[goal]]
figure = "nets_rerouted"
max = 150
