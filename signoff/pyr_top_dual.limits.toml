# Melton-PYR top level, two-engine derivative at 1.06 GHz: limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of top logic
cells = 30000

[limits]
# the top's share of the 2% static drop per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# shared macro power for IR (estimate)
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq_done"
modes = ["func"]
output_ns = [0.0, 0.47]

# steady-state core cycles between tile completions of one engine
[[goal]]
figure = "bench_tile_cycles"
max = 3000

# the derivative's slot: about 221.5 x 218.2 um planned
[[goal]]
figure = "die_area_um2"
max = 50000

# two engines at their own run's power, the shared macros' estimates, and the top's cells
[[goal]]
figure = "power_mw"
max = 160.0
