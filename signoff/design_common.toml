# the design's ports, scan and crossings, shared by both builds and both speed grades
# Each build names its own bank macro, since an included entry cannot be overridden.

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.ack"]
reason = "four-phase request and acknowledge levels of the register port, two flip-flops on each side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["u_reg_file.access_we", "u_reg_file.access_addr", "u_reg_file.access_wdata"]
reason = "loaded only when the port accepts a request and held until the acknowledge returns, so stable whenever the core samples them after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "loaded before the core raises its acknowledge and held until the request drops, so stable when the port samples it after its acknowledge synchronizer"

[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field is wider than 18 bits, so the upper write data bits are not carried across"
