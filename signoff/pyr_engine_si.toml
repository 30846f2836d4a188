# Tile engine partition, crosstalk closure of the 1.06 GHz part: the part's RTL and limits, release 1.3's constraints
include = "signoff/pyr_engine_lp.limits.toml"
design = "designs/pyr_engine_lp.json"

[vars]
# run-time copies of the kit's macro views, made by the flow
kit = "build/kit"

[files]
synth = "build/pyr_engine_si/synth/pyr_engine.v"
def = "build/pyr_engine_si/final/pyr_engine.def"
gds = "build/pyr_engine_si/final/pyr_engine.gds"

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
