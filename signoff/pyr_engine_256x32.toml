# Tile engine at the 256x32 bank shape, for its function alone
include = "signoff/pyr_engine.limits.toml"
design = "designs/pyr_engine_256x32.json"

[vars]
kit = "build/kit"

[[macro]]
name = "fakeram7_256x32"
lef = "$kit/lef/fakeram7_256x32.lef"
lib = { typical = "$kit/lib/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.sv", "tb/macros/sram_behaviour.sv"]
