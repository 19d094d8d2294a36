kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# PORTS
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "mask_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_pass_cycles"
max = 184

[[goal]]
figure = "macro_area_um2"
min = 2879

[[goal]]
figure = "bench_pass_cycles_single"
max = 184

# OUTLINE
# Fixed at RTL freeze: a 3:2 die of 168.48 x 112.32 um, which holds the
# two-lane design at 52% utilization.
[[goal]]
figure = "die_area_um2"
min = 18923
max = 18925
