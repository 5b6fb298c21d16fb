# Beam partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # twice the planned 25,000

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
name = ["scan_clk", "clk_fast", "clk_half", "clk_smp"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Outline of the RTL with the mended weight-bus load and clean-sum flag:
# the core at 62% starting utilization of the synthesized area,
# 66.258 x 130.410 um (run rc4)
[[goal]]
figure = "die_area_um2"
max = 8641
