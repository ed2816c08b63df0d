include = "signoff/tof_hist.limits.toml"
design = "design.json"

[files]
synth = "build/tof_hist/synth/synth.v"
def = "build/tof_hist/final.def"
gds = "build/tof_hist/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock and reset ports are driven like every other input
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_2"

# scan ports are idle in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the scan enable tree are added by the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer in each domain"
