kind = "block"
kit = "asap7"
cells = 32000                    # twice the 16,000-cell estimate of the top alone; synthesis is held to size_ratio times this

[timing]

# TAP clock, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.040]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# control clock, core divided by two
[[timing.clock]]
name = "clk_ctrl"
modes = ["func", "capture", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

# core clock, 800 MHz at SS
[[timing.clock]]
name = "*"
modes = ["func", "capture", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# port budgets
[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port but the TAP during shift, tester strobe at 4 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "m_axi_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name = "link_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "pass_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# boundary drive and load
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[limits]
ir_drop_pct = 1.8                # top share of 3% at 1.25 times the load

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained cluster throughput
[[goal]]
figure = "bench_events_per_cycle"
min = 8.0

[[goal]]
figure = "bench_edges_per_cycle"
min = 8.0

# the same with every edge's destination tile drawn uniformly
[[goal]]
figure = "bench_random_events_per_cycle"
min = 8.0

[[goal]]
figure = "bench_random_edges_per_cycle"
min = 8.0

# outline at RTL freeze: eight tiles at 53% partition utilization, the channels and the spine
[[goal]]
figure = "die_area_um2"
max = 236500.0
