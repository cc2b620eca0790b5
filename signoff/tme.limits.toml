kind = "block"
kit = "asap7"
cells = 100000

# OUTLINE
# Fixed at RTL freeze (commit c2525c7): a 420 by 210 um die, an L whose southeast notch is 140 by 105 um.

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.100

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# PORTS
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_cycles_per_arrival"
max = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8
