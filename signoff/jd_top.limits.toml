kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000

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

# FRONT-END STREAM, 5.4 ns
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 20

# SYMBOL OUTPUT STREAM, 3.7 ns
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-LITE, 8.3 ns of clk_cfg
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN SHIFT
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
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
