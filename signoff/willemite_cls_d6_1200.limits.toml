# Willemite-CLS six-dimension derivative at 1.2 GHz, the specification's limits for its flat level
kind = "block"
kit = "asap7"

# cell ceiling, twice the planned 50,000 at six dimensions
cells = 100000

[limits]
ir_drop_pct = 2.5

# M8, M9 and their vias are not in the product's stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clocks by mode: 1.2 GHz core clock, AXI4-Lite clock divided by two
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets in picoseconds, as at 1.1 GHz: a neighbour's clock-to-output
# and wires do not shrink with the period

# header stream
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]

# result port, result_ready included
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AXI4-Lite, against axil_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# sustained throughput at 0.833 ns, one extension header a packet
[[goal]]
figure = "bench_mpps"
min = 600.0

# the derivative's outline, 328.86 x 164.43 um, kept by this grade
[[goal]]
figure = "die_area_um2"
min = 54050.0
max = 54100.0
