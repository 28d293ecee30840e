kind = "block"
kit = "asap7"
cells = 44000                    # twice the 22,000-cell estimate; synthesis is held to size_ratio times this

[timing]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# core clock, 800 MHz at SS
[[timing.clock]]
name = "*"
modes = ["func", "capture", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[limits]
ir_drop_pct = 0.6                # tile share of 3% at 1.25 times the load

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for IR analysis
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x128 = 5.0 }

# one event accepted and one vertex drained a cycle
[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_drains_per_cycle"
min = 1.0

# outline at RTL freeze: 53% partition utilization
[[goal]]
figure = "die_area_um2"
max = 21300.0
