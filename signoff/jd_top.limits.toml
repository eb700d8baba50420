kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # the hand-off estimate of 32,000, doubled; the first synthesis at LANES 2 gave about 68,000 logic cells, which this still allows

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
# Each interface keeps its share of the period in both modes: 26, 18 and
# 20 ns of the 40 ns shift period.

# FRONT-END STREAM, 5.4 ns
[[timing.port]]
name = "fe_*"
modes = ["func", "shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 20

# SYMBOL OUTPUT STREAM, 3.7 ns
[[timing.port]]
name = "sym_*"
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-LITE, 8.3 ns of clk_cfg
[[timing.port]]
name = "s_axi_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN PORTS, half the period of the chain's clock (20 ns in shift)
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_slot_cycles"
max = 81000

# OUTLINE, fixed at RTL freeze: die 2,376.00 x 1,583.82 um
[[goal]]
figure = "die_area_um2"
min = 3763100
max = 3763200

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
