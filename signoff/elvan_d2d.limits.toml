# Elvan-D2D, the specification's limits for the block elvan_d2d

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed instances; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = ["core_clk", "rx_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Functional port budgets
[[timing.port]]
name = ["s_axi_*", "m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["tx_lane*"]
modes = ["func"]
output_ns = [0.0, 0.32]
load_ff = 10.0

[[timing.port]]
name = ["rx_lane*"]
modes = ["func"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["s_axil_*", "sb_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift port budgets, a fifth of the 5 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Drivers and loads of every other port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_write_burst_cycles"
max = 17.0

# NAK recovery, the largest of every run that injects a NAK
[[goal]]
figure = "bench_nak_recovery_cycles"
max = 16.0

[[goal]]
figure = "ir_drop_mv"
max = 19.0

# Outline at RTL freeze: 52% starting utilization of the frozen netlist gives a die of 217.08 x 136.08 um
# (29,540 um2); the bound leaves room to snap each edge to the 0.256 um period of the reserved tracks
[[goal]]
figure = "die_area_um2"
max = 29650.0
