include = ["signoff/tof_hist_140.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]
design = "design.json"

# the 140 MHz grade; signoff/tof_hist.toml judges the same layout at 115 MHz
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
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench checks the bank access rule at the macro's pins through its own model of the
# macro, which wraps the kit's core.
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/bank_model.sv"]
