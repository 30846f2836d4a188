# Top level with four hardened engines
include = "signoff/pyr_top.limits.toml"
design = "designs/pyr_top.json"
# four engines and six shared macros; every tool's time-out is doubled
patience = 2

[vars]
# run-time copies of the kit's macro views, made by the flow
kit = "build/kit"
# the hardened engine's abstract and timing views
engine_views = "build/pyr_engine/final/views"
# the top's layout, which a trial layout may take the place of
top = "build/pyr_top"

[files]
synth = "$top/synth/pyr_top.v"
def = "$top/final/pyr_top.def"
gds = "$top/final/pyr_top.gds"

# the bumps, 50 um apart for each rail, VDD's at 25 um and VSS's at 50 um from the die's lower left
# corner in both directions; each feeds the rail's M9 straps under a pad of 16 um at three points
[power]
sources.VDD = [
    ["M9", 20.54, 19], ["M9", 20.54, 25], ["M9", 20.54, 31], ["M9", 26.54, 19], ["M9", 26.54, 25], ["M9", 26.54, 31],
    ["M9", 32.54, 19], ["M9", 32.54, 25], ["M9", 32.54, 31], ["M9", 20.54, 69], ["M9", 20.54, 75], ["M9", 20.54, 81],
    ["M9", 26.54, 69], ["M9", 26.54, 75], ["M9", 26.54, 81], ["M9", 32.54, 69], ["M9", 32.54, 75], ["M9", 32.54, 81],
    ["M9", 20.54, 119], ["M9", 20.54, 125], ["M9", 20.54, 131], ["M9", 26.54, 119], ["M9", 26.54, 125], ["M9", 26.54, 131],
    ["M9", 32.54, 119], ["M9", 32.54, 125], ["M9", 32.54, 131], ["M9", 20.54, 169], ["M9", 20.54, 175], ["M9", 20.54, 181],
    ["M9", 26.54, 169], ["M9", 26.54, 175], ["M9", 26.54, 181], ["M9", 32.54, 169], ["M9", 32.54, 175], ["M9", 32.54, 181],
    ["M9", 20.54, 219], ["M9", 20.54, 225], ["M9", 20.54, 231], ["M9", 26.54, 219], ["M9", 26.54, 225], ["M9", 26.54, 231],
    ["M9", 32.54, 219], ["M9", 32.54, 225], ["M9", 32.54, 231], ["M9", 68.54, 19], ["M9", 68.54, 25], ["M9", 68.54, 31],
    ["M9", 74.54, 19], ["M9", 74.54, 25], ["M9", 74.54, 31], ["M9", 80.54, 19], ["M9", 80.54, 25], ["M9", 80.54, 31],
    ["M9", 68.54, 69], ["M9", 68.54, 75], ["M9", 68.54, 81], ["M9", 74.54, 69], ["M9", 74.54, 75], ["M9", 74.54, 81],
    ["M9", 80.54, 69], ["M9", 80.54, 75], ["M9", 80.54, 81], ["M9", 68.54, 119], ["M9", 68.54, 125], ["M9", 68.54, 131],
    ["M9", 74.54, 119], ["M9", 74.54, 125], ["M9", 74.54, 131], ["M9", 80.54, 119], ["M9", 80.54, 125], ["M9", 80.54, 131],
    ["M9", 68.54, 169], ["M9", 68.54, 175], ["M9", 68.54, 181], ["M9", 74.54, 169], ["M9", 74.54, 175], ["M9", 74.54, 181],
    ["M9", 80.54, 169], ["M9", 80.54, 175], ["M9", 80.54, 181], ["M9", 68.54, 219], ["M9", 68.54, 225], ["M9", 68.54, 231],
    ["M9", 74.54, 219], ["M9", 74.54, 225], ["M9", 74.54, 231], ["M9", 80.54, 219], ["M9", 80.54, 225], ["M9", 80.54, 231],
    ["M9", 122.54, 19], ["M9", 122.54, 25], ["M9", 122.54, 31], ["M9", 128.54, 19], ["M9", 128.54, 25], ["M9", 128.54, 31],
    ["M9", 122.54, 69], ["M9", 122.54, 75], ["M9", 122.54, 81], ["M9", 128.54, 69], ["M9", 128.54, 75], ["M9", 128.54, 81],
    ["M9", 122.54, 119], ["M9", 122.54, 125], ["M9", 122.54, 131], ["M9", 128.54, 119], ["M9", 128.54, 125], ["M9", 128.54, 131],
    ["M9", 122.54, 169], ["M9", 122.54, 175], ["M9", 122.54, 181], ["M9", 128.54, 169], ["M9", 128.54, 175], ["M9", 128.54, 181],
    ["M9", 122.54, 219], ["M9", 122.54, 225], ["M9", 122.54, 231], ["M9", 128.54, 219], ["M9", 128.54, 225], ["M9", 128.54, 231],
    ["M9", 170.54, 19], ["M9", 170.54, 25], ["M9", 170.54, 31], ["M9", 176.54, 19], ["M9", 176.54, 25], ["M9", 176.54, 31],
    ["M9", 182.54, 19], ["M9", 182.54, 25], ["M9", 182.54, 31], ["M9", 170.54, 69], ["M9", 170.54, 75], ["M9", 170.54, 81],
    ["M9", 176.54, 69], ["M9", 176.54, 75], ["M9", 176.54, 81], ["M9", 182.54, 69], ["M9", 182.54, 75], ["M9", 182.54, 81],
    ["M9", 170.54, 119], ["M9", 170.54, 125], ["M9", 170.54, 131], ["M9", 176.54, 119], ["M9", 176.54, 125], ["M9", 176.54, 131],
    ["M9", 182.54, 119], ["M9", 182.54, 125], ["M9", 182.54, 131], ["M9", 170.54, 169], ["M9", 170.54, 175], ["M9", 170.54, 181],
    ["M9", 176.54, 169], ["M9", 176.54, 175], ["M9", 176.54, 181], ["M9", 182.54, 169], ["M9", 182.54, 175], ["M9", 182.54, 181],
    ["M9", 170.54, 219], ["M9", 170.54, 225], ["M9", 170.54, 231], ["M9", 176.54, 219], ["M9", 176.54, 225], ["M9", 176.54, 231],
    ["M9", 182.54, 219], ["M9", 182.54, 225], ["M9", 182.54, 231], ["M9", 218.54, 19], ["M9", 218.54, 25], ["M9", 218.54, 31],
    ["M9", 224.54, 19], ["M9", 224.54, 25], ["M9", 224.54, 31], ["M9", 230.54, 19], ["M9", 230.54, 25], ["M9", 230.54, 31],
    ["M9", 218.54, 69], ["M9", 218.54, 75], ["M9", 218.54, 81], ["M9", 224.54, 69], ["M9", 224.54, 75], ["M9", 224.54, 81],
    ["M9", 230.54, 69], ["M9", 230.54, 75], ["M9", 230.54, 81], ["M9", 218.54, 119], ["M9", 218.54, 125], ["M9", 218.54, 131],
    ["M9", 224.54, 119], ["M9", 224.54, 125], ["M9", 224.54, 131], ["M9", 230.54, 119], ["M9", 230.54, 125], ["M9", 230.54, 131],
    ["M9", 218.54, 169], ["M9", 218.54, 175], ["M9", 218.54, 181], ["M9", 224.54, 169], ["M9", 224.54, 175], ["M9", 224.54, 181],
    ["M9", 230.54, 169], ["M9", 230.54, 175], ["M9", 230.54, 181], ["M9", 218.54, 219], ["M9", 218.54, 225], ["M9", 218.54, 231],
    ["M9", 224.54, 219], ["M9", 224.54, 225], ["M9", 224.54, 231], ["M9", 230.54, 219], ["M9", 230.54, 225], ["M9", 230.54, 231],
    ["M9", 272.54, 19], ["M9", 272.54, 25], ["M9", 272.54, 31], ["M9", 278.54, 19], ["M9", 278.54, 25], ["M9", 278.54, 31],
    ["M9", 272.54, 69], ["M9", 272.54, 75], ["M9", 272.54, 81], ["M9", 278.54, 69], ["M9", 278.54, 75], ["M9", 278.54, 81],
    ["M9", 272.54, 119], ["M9", 272.54, 125], ["M9", 272.54, 131], ["M9", 278.54, 119], ["M9", 278.54, 125], ["M9", 278.54, 131],
    ["M9", 272.54, 169], ["M9", 272.54, 175], ["M9", 272.54, 181], ["M9", 278.54, 169], ["M9", 278.54, 175], ["M9", 278.54, 181],
    ["M9", 272.54, 219], ["M9", 272.54, 225], ["M9", 272.54, 231], ["M9", 278.54, 219], ["M9", 278.54, 225], ["M9", 278.54, 231],
    ["M9", 320.54, 19], ["M9", 320.54, 25], ["M9", 320.54, 31], ["M9", 326.54, 19], ["M9", 326.54, 25], ["M9", 326.54, 31],
    ["M9", 332.54, 19], ["M9", 332.54, 25], ["M9", 332.54, 31], ["M9", 320.54, 69], ["M9", 320.54, 75], ["M9", 320.54, 81],
    ["M9", 326.54, 69], ["M9", 326.54, 75], ["M9", 326.54, 81], ["M9", 332.54, 69], ["M9", 332.54, 75], ["M9", 332.54, 81],
    ["M9", 320.54, 119], ["M9", 320.54, 125], ["M9", 320.54, 131], ["M9", 326.54, 119], ["M9", 326.54, 125], ["M9", 326.54, 131],
    ["M9", 332.54, 119], ["M9", 332.54, 125], ["M9", 332.54, 131], ["M9", 320.54, 169], ["M9", 320.54, 175], ["M9", 320.54, 181],
    ["M9", 326.54, 169], ["M9", 326.54, 175], ["M9", 326.54, 181], ["M9", 332.54, 169], ["M9", 332.54, 175], ["M9", 332.54, 181],
    ["M9", 320.54, 219], ["M9", 320.54, 225], ["M9", 320.54, 231], ["M9", 326.54, 219], ["M9", 326.54, 225], ["M9", 326.54, 231],
    ["M9", 332.54, 219], ["M9", 332.54, 225], ["M9", 332.54, 231], ["M9", 368.54, 19], ["M9", 368.54, 25], ["M9", 368.54, 31],
    ["M9", 374.54, 19], ["M9", 374.54, 25], ["M9", 374.54, 31], ["M9", 380.54, 19], ["M9", 380.54, 25], ["M9", 380.54, 31],
    ["M9", 368.54, 69], ["M9", 368.54, 75], ["M9", 368.54, 81], ["M9", 374.54, 69], ["M9", 374.54, 75], ["M9", 374.54, 81],
    ["M9", 380.54, 69], ["M9", 380.54, 75], ["M9", 380.54, 81], ["M9", 368.54, 119], ["M9", 368.54, 125], ["M9", 368.54, 131],
    ["M9", 374.54, 119], ["M9", 374.54, 125], ["M9", 374.54, 131], ["M9", 380.54, 119], ["M9", 380.54, 125], ["M9", 380.54, 131],
    ["M9", 368.54, 169], ["M9", 368.54, 175], ["M9", 368.54, 181], ["M9", 374.54, 169], ["M9", 374.54, 175], ["M9", 374.54, 181],
    ["M9", 380.54, 169], ["M9", 380.54, 175], ["M9", 380.54, 181], ["M9", 368.54, 219], ["M9", 368.54, 225], ["M9", 368.54, 231],
    ["M9", 374.54, 219], ["M9", 374.54, 225], ["M9", 374.54, 231], ["M9", 380.54, 219], ["M9", 380.54, 225], ["M9", 380.54, 231],
]
sources.VSS = [
    ["M9", 47.54, 44], ["M9", 47.54, 50], ["M9", 47.54, 56], ["M9", 53.54, 44], ["M9", 53.54, 50], ["M9", 53.54, 56],
    ["M9", 47.54, 94], ["M9", 47.54, 100], ["M9", 47.54, 106], ["M9", 53.54, 94], ["M9", 53.54, 100], ["M9", 53.54, 106],
    ["M9", 47.54, 144], ["M9", 47.54, 150], ["M9", 47.54, 156], ["M9", 53.54, 144], ["M9", 53.54, 150], ["M9", 53.54, 156],
    ["M9", 47.54, 194], ["M9", 47.54, 200], ["M9", 47.54, 206], ["M9", 53.54, 194], ["M9", 53.54, 200], ["M9", 53.54, 206],
    ["M9", 95.54, 44], ["M9", 95.54, 50], ["M9", 95.54, 56], ["M9", 101.54, 44], ["M9", 101.54, 50], ["M9", 101.54, 56],
    ["M9", 107.54, 44], ["M9", 107.54, 50], ["M9", 107.54, 56], ["M9", 95.54, 94], ["M9", 95.54, 100], ["M9", 95.54, 106],
    ["M9", 101.54, 94], ["M9", 101.54, 100], ["M9", 101.54, 106], ["M9", 107.54, 94], ["M9", 107.54, 100], ["M9", 107.54, 106],
    ["M9", 95.54, 144], ["M9", 95.54, 150], ["M9", 95.54, 156], ["M9", 101.54, 144], ["M9", 101.54, 150], ["M9", 101.54, 156],
    ["M9", 107.54, 144], ["M9", 107.54, 150], ["M9", 107.54, 156], ["M9", 95.54, 194], ["M9", 95.54, 200], ["M9", 95.54, 206],
    ["M9", 101.54, 194], ["M9", 101.54, 200], ["M9", 101.54, 206], ["M9", 107.54, 194], ["M9", 107.54, 200], ["M9", 107.54, 206],
    ["M9", 143.54, 44], ["M9", 143.54, 50], ["M9", 143.54, 56], ["M9", 149.54, 44], ["M9", 149.54, 50], ["M9", 149.54, 56],
    ["M9", 155.54, 44], ["M9", 155.54, 50], ["M9", 155.54, 56], ["M9", 143.54, 94], ["M9", 143.54, 100], ["M9", 143.54, 106],
    ["M9", 149.54, 94], ["M9", 149.54, 100], ["M9", 149.54, 106], ["M9", 155.54, 94], ["M9", 155.54, 100], ["M9", 155.54, 106],
    ["M9", 143.54, 144], ["M9", 143.54, 150], ["M9", 143.54, 156], ["M9", 149.54, 144], ["M9", 149.54, 150], ["M9", 149.54, 156],
    ["M9", 155.54, 144], ["M9", 155.54, 150], ["M9", 155.54, 156], ["M9", 143.54, 194], ["M9", 143.54, 200], ["M9", 143.54, 206],
    ["M9", 149.54, 194], ["M9", 149.54, 200], ["M9", 149.54, 206], ["M9", 155.54, 194], ["M9", 155.54, 200], ["M9", 155.54, 206],
    ["M9", 197.54, 44], ["M9", 197.54, 50], ["M9", 197.54, 56], ["M9", 203.54, 44], ["M9", 203.54, 50], ["M9", 203.54, 56],
    ["M9", 197.54, 94], ["M9", 197.54, 100], ["M9", 197.54, 106], ["M9", 203.54, 94], ["M9", 203.54, 100], ["M9", 203.54, 106],
    ["M9", 197.54, 144], ["M9", 197.54, 150], ["M9", 197.54, 156], ["M9", 203.54, 144], ["M9", 203.54, 150], ["M9", 203.54, 156],
    ["M9", 197.54, 194], ["M9", 197.54, 200], ["M9", 197.54, 206], ["M9", 203.54, 194], ["M9", 203.54, 200], ["M9", 203.54, 206],
    ["M9", 245.54, 44], ["M9", 245.54, 50], ["M9", 245.54, 56], ["M9", 251.54, 44], ["M9", 251.54, 50], ["M9", 251.54, 56],
    ["M9", 257.54, 44], ["M9", 257.54, 50], ["M9", 257.54, 56], ["M9", 245.54, 94], ["M9", 245.54, 100], ["M9", 245.54, 106],
    ["M9", 251.54, 94], ["M9", 251.54, 100], ["M9", 251.54, 106], ["M9", 257.54, 94], ["M9", 257.54, 100], ["M9", 257.54, 106],
    ["M9", 245.54, 144], ["M9", 245.54, 150], ["M9", 245.54, 156], ["M9", 251.54, 144], ["M9", 251.54, 150], ["M9", 251.54, 156],
    ["M9", 257.54, 144], ["M9", 257.54, 150], ["M9", 257.54, 156], ["M9", 245.54, 194], ["M9", 245.54, 200], ["M9", 245.54, 206],
    ["M9", 251.54, 194], ["M9", 251.54, 200], ["M9", 251.54, 206], ["M9", 257.54, 194], ["M9", 257.54, 200], ["M9", 257.54, 206],
    ["M9", 293.54, 44], ["M9", 293.54, 50], ["M9", 293.54, 56], ["M9", 299.54, 44], ["M9", 299.54, 50], ["M9", 299.54, 56],
    ["M9", 305.54, 44], ["M9", 305.54, 50], ["M9", 305.54, 56], ["M9", 293.54, 94], ["M9", 293.54, 100], ["M9", 293.54, 106],
    ["M9", 299.54, 94], ["M9", 299.54, 100], ["M9", 299.54, 106], ["M9", 305.54, 94], ["M9", 305.54, 100], ["M9", 305.54, 106],
    ["M9", 293.54, 144], ["M9", 293.54, 150], ["M9", 293.54, 156], ["M9", 299.54, 144], ["M9", 299.54, 150], ["M9", 299.54, 156],
    ["M9", 305.54, 144], ["M9", 305.54, 150], ["M9", 305.54, 156], ["M9", 293.54, 194], ["M9", 293.54, 200], ["M9", 293.54, 206],
    ["M9", 299.54, 194], ["M9", 299.54, 200], ["M9", 299.54, 206], ["M9", 305.54, 194], ["M9", 305.54, 200], ["M9", 305.54, 206],
    ["M9", 347.54, 44], ["M9", 347.54, 50], ["M9", 347.54, 56], ["M9", 353.54, 44], ["M9", 353.54, 50], ["M9", 353.54, 56],
    ["M9", 347.54, 94], ["M9", 347.54, 100], ["M9", 347.54, 106], ["M9", 353.54, 94], ["M9", 353.54, 100], ["M9", 353.54, 106],
    ["M9", 347.54, 144], ["M9", 347.54, 150], ["M9", 347.54, 156], ["M9", 353.54, 144], ["M9", 353.54, 150], ["M9", 353.54, 156],
    ["M9", 347.54, 194], ["M9", 347.54, 200], ["M9", 347.54, 206], ["M9", 353.54, 194], ["M9", 353.54, 200], ["M9", 353.54, 206],
]

[[mode]]
name = "func"
sdc = ["constraints/pyr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyr_top/shift.sdc"]

# the bus budgets of mode func hold while shifting too
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq_done"
modes = ["shift"]
output_ns = [0.0, 0.47]

# the tester takes a fifth of the chain clock's period
[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]

# the block's neighbours drive and load every port like one register beside the pin
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
lef = "$kit/lef/fakeram_256x128.lef"
lib = { typical = "$kit/lib/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv", "tb/macros/sram_behaviour.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$kit/lef/fakeram7_64x256.lef"
lib = { typical = "$kit/lib/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv", "tb/macros/sram_behaviour.sv"]

# inside each hardened engine
[[macro]]
name = "fakeram7_128x64"
lef = "$kit/lef/fakeram7_128x64.lef"
lib = { typical = "$kit/lib/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv", "tb/macros/sram_behaviour.sv"]

[[macro]]
name = "pyr_engine"
lef = "$engine_views/pyr_engine.lef"
gds = "build/pyr_engine/final/pyr_engine.gds"
lib = { slow = "$engine_views/pyr_engine_slow.lib", typical = "$engine_views/pyr_engine_typical.lib", fast = "$engine_views/pyr_engine_fast.lib" }

# address and length bits that the bus rules fix (the interface specification, section "Top-level ports")
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
    "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
    "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]",
    "m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "reads are 16-byte aligned and at most 8 beats; every write burst starts on a 256-byte chunk and is 16 or 4 beats long, so ARADDR[3:0], ARLEN[7:3], AWADDR[7:0], AWLEN[7:4] and AWLEN[1:0] never change"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "m_axi_rresp[0]", "m_axi_bresp[0]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded; the APB side acts on PSEL in the setup phase and answers in the access phase without reading PENABLE; a response is an error when its upper bit is set, since OKAY and EXOKAY differ only in the lower one"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; the RTL ties scan_out low"

# reset pins into their synchronizers; in shift the synchronizers are bypassed (entry below)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes = ["func"]
reason = "the core reset pin clears both flops of the clk synchronizer at once; they release it two clk edges later"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_n", "u_apb_reset_sync.stage2_n"]
modes = ["func"]
reason = "the APB reset pin clears both flops of the pclk synchronizer at once; they release it two pclk edges later"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every register's synchronous reset from the pins and holds them steady while shifting"

# register bridge handshake and the core reset seen from pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_core_reset_sync.stage2_n"]
reason = "request, acknowledge and the synchronized core reset are levels, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_held.stored"]
reason = "the APB side holds the transfer (write, index and data, in one register) from before its request rises until the acknowledge returns; the core side takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_answer.stored", "u_apb_bridge.answer_error"]
reason = "the core side holds its answer from before the acknowledge rises until the request falls; the APB side takes it only on the synchronized acknowledge, and while the synchronized core reset is high"
