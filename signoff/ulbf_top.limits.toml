# Top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 of the top's own

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# Clocks
[[timing.clock]]
name = ["clk_fast"]
modes = ["func"]
period_ns = 0.813802
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.627604
uncertainty_ns = [0.010, 0.049]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 3.255208
uncertainty_ns = [0.010, 0.098]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Port budgets
[[timing.port]]
name = ["ant_*"]
modes = ["func"]
input_ns = [0.0, 1.300]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 1.630]
load_ff = 10.0

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 1.140]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency from the bench's FIGURE lines
[[goal]]
figure = "bench_uplink_throughput_pct"
min = 100

[[goal]]
figure = "bench_max_latency_smp_cycles"
max = 10

[[goal]]
figure = "latency_spread_smp_cycles"
value = "bench_max_latency_smp_cycles - bench_min_latency_smp_cycles"
max = 0

# Outline: two partitions wide plus the SRAM spine, two partitions high,
# 185.868 x 261.090 um with partitions of 66.258 x 130.410 um (run rc4)
[[goal]]
figure = "die_area_um2"
max = 48529
