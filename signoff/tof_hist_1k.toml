include = ["signoff/tof_hist_1k.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]
design = "designs/tof_hist_1k.json"

# The 1,024-bin build at 115 MHz, on the layout that signoff/tof_hist_1k_125.toml signs off
# at 125 MHz. -D decks=full adds the kit's extra DRC rules (signoff/decks_full.toml).
[vars]
decks = "main"
layout = "tof_hist_1k"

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
name = "RM_IHPSG13_2P_1024x16_c2_bm_bist"
model = ["tb/bank_model.sv", "tb/bank_model_1k.sv"]
