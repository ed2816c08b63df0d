include = ["signoff/tof_hist.limits.toml", "signoff/decks_$decks.toml", "signoff/design_common.toml"]
design = "design.json"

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

