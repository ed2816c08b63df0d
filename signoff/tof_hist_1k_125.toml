include = ["signoff/tof_hist_1k_125.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]
# The bench keeps the design file's 8.70 ns. At 8.00 ns, five periods to one of reg_clk,
# every reg_clk edge would meet clk at the same phase.
design = "designs/tof_hist_1k.json"

# the 125 MHz grade of the 1,024-bin build, whose layout signoff/tof_hist_1k.toml judges at
# 115 MHz. -D decks=full adds the kit's extra DRC rules (signoff/decks_full.toml).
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
vars = { CORE_PERIOD = "8.00" }

# The power run takes the grade's period, at which every reg_clk edge meets clk at one
# phase; the function and crossings are judged at the bench's own period.
[power]
workload = "test=workload +period_ns=8.00"

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench checks the bank access rule at the macro's pins through its own model of the
# macro, which wraps the kit's core.
[[macro]]
name = "RM_IHPSG13_2P_1024x16_c2_bm_bist"
model = ["tb/bank_model.sv", "tb/bank_model_1k.sv"]
