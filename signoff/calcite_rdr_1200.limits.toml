kind = "block"
kit = "asap7"
cells = 24000

# The 1.2 GHz grade of the top: the core clock at 1.2 GHz and AXI4-Lite at
# half of it. The adjacent blocks' port budgets stay as at 1.06 GHz, in ps.
[limits]
derate_percent = 5
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 15940

# The top outline of the 1.06 GHz grade.
[[goal]]
figure = "die_area_um2"
max = 122200
