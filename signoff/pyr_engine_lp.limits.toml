# Melton-PYR tile engine (partition), low-power 1.06 GHz part: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 25,000 cells
cells = 50000

[limits]
# the engine's share of the 2% static drop per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# tile-memory macro power for IR (estimate)
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# steady-state core cycles between tile completions
[[goal]]
figure = "bench_tile_cycles"
max = 3000

# outline at the 52% starting utilization, whatever its shape
[[goal]]
figure = "die_area_um2"
max = 12560

# power recovery: at least 20% below release 1.3's engine (83.04 mW),
# macro estimates unchanged
[[goal]]
figure = "power_mw"
max = 66.4
