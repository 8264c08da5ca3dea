kind = "block"
kit = "asap7"

# the planned size is 52,000 cells, and this ceiling is twice that
# because synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM at 3 mW when active, added to its Liberty power
[power]
macro_mw.fakeram_256x64 = 3.0

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

# clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# quad port, driven from across the die
[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fill and evict ports, next to the L2 partition
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register port, against the configuration clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput against the peak of LANES/8 pixels a cycle
[[goal]]
figure = "throughput_of_peak"
value = "bench_pixels_per_kcycle / (125.0 * bench_lanes)"
min = 0.99

# outline shape
[[goal]]
figure = "die_aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.2

# outline with the placed cells of the frozen netlist at 48% of the area that the SRAMs and
# their halos leave free. The LANES 3 netlist placed 46.2% of the 190.296 x 173.88 um outline,
# so 48% gives about 32,150 um2, and the bound leaves room for rounding to rows and sites.
[[goal]]
figure = "die_area_um2"
max = 32250.0
