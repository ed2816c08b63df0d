include = ["signoff/tof_hist.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]
# make design-115 writes the design file with the grade's period
design = "build/design_115.json"

# The 115 MHz grade, on the layout that signoff/tof_hist_140.toml signs off at 140 MHz.
# decks = "main" runs the kit's main DRC decks, as a release does above 10,000 cells;
# -D decks=full adds the kit's extra rules, which run on one core for over an hour on
# this die (signoff/decks_full.toml). -D layout=NAME judges a layout built with
# make BUILD=build/NAME.
[vars]
decks = "main"
layout = "tof_hist"

[files]
synth = "build/$layout/synth/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.70" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench checks the bank access rule at the macro's pins through its own model of the
# macro, which wraps the kit's core.
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/bank_model.sv"]
