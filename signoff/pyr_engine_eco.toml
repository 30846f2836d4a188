# Tile engine of release 1.2: spare cells by ECO on release 1.1
include = "signoff/pyr_engine.limits.toml"
design = "designs/pyr_engine.json"

[vars]
# run-time copies of the kit's macro views, made by the flow
kit = "build/kit"

[files]
# the RTL is unchanged, so the netlist of release 1.1's synthesis stands
synth = "build/pyr_engine/synth/pyr_engine.v"
def = "build/eco/pyr_engine/final/pyr_engine.def"
gds = "build/eco/pyr_engine/final/pyr_engine.gds"

# release 1.1's final layout is the start; only the spare cells, their tie nets and the fill around them change
[frozen]
start = "build/pyr_engine/final/pyr_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups are new cells in free sites, their inputs held by their own tie cell and their outputs open, so they change no function, no clock and no start cell"

[[mode]]
name = "func"
sdc = ["constraints/pyr_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyr_engine/shift.sdc"]

# every port is registered beside its pin, so the top side takes 60% of the period
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
lef = "$kit/lef/fakeram7_128x64.lef"
lib = { typical = "$kit/lib/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv", "tb/macros/sram_behaviour.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine resets synchronously and has no reset synchronizer to bypass; the pin keeps the partition's test interface whole"

# the ECO's own targets: a group of 15 cells for each 1% of the logic cells, at most 21 groups; no start cell
# moved or removed; only the groups' tie nets routed, one a group
[[goal]]
figure = "cells_added"
max = 315

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21
