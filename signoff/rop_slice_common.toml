# cfg_clk is core_clk divided by two outside the slice, with its rising edges on core_clk rising edges
related_clocks = [["cfg_clk", "core_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/rop_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice_shift.sdc"]

# ports that the specification gives no budget: clocks, resets and test
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# half the core_clk period for scan and test pins in function
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# half the shift period on every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the kit's model ORs a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from core_clk to cfg_clk flops holds the shifted bit for half a cycle"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "evict_addr[0]", "evict_addr[1]", "evict_addr[2]", "evict_addr[3]"]
reason = "the register port answers only OKAY (0) or SLVERR (2), and evict addresses step by 16 bytes from a 16 KiB aligned tile base"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored as the interface states"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage rop_reset_sync of its own domain"


# feed points written by scripts/feed_points.tcl from the placed grid
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M9", 19.980, 20.000],
  ["M9", 19.980, 60.000],
  ["M9", 19.980, 100.000],
  ["M9", 19.980, 146.940],
  ["M9", 63.180, 20.000],
  ["M9", 63.180, 60.000],
  ["M9", 63.180, 100.000],
  ["M9", 63.180, 146.940],
  ["M9", 95.580, 20.000],
  ["M9", 95.580, 60.000],
  ["M9", 95.580, 100.000],
  ["M9", 95.580, 146.940],
  ["M9", 138.780, 20.000],
  ["M9", 138.780, 60.000],
  ["M9", 138.780, 100.000],
  ["M9", 138.780, 146.940],
  ["M9", 171.180, 20.000],
  ["M9", 171.180, 60.000],
  ["M9", 171.180, 100.000],
  ["M9", 171.180, 146.940],
]
sources.VSS = [
  ["M9", 25.380, 20.000],
  ["M9", 25.380, 60.000],
  ["M9", 25.380, 100.000],
  ["M9", 25.380, 146.940],
  ["M9", 57.780, 20.000],
  ["M9", 57.780, 60.000],
  ["M9", 57.780, 100.000],
  ["M9", 57.780, 146.940],
  ["M9", 100.980, 20.000],
  ["M9", 100.980, 60.000],
  ["M9", 100.980, 100.000],
  ["M9", 100.980, 146.940],
  ["M9", 144.180, 20.000],
  ["M9", 144.180, 60.000],
  ["M9", 144.180, 100.000],
  ["M9", 144.180, 146.940],
  ["M9", 176.580, 20.000],
  ["M9", 176.580, 60.000],
  ["M9", 176.580, 100.000],
  ["M9", 176.580, 146.940],
]

