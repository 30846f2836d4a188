# Top level, crosstalk closure of the 1.06 GHz part on its new engine, release 1.3's constraints
# the feed points that flow/pyr_top/feed_points.py derives from the bumps, which the part keeps
include = ["signoff/pyr_top_lp.limits.toml", "signoff/pyr_top.feeds.toml"]
design = "designs/pyr_top_si.json"
# four engines and six shared macros; every tool's time-out is doubled
patience = 2

[vars]
# run-time copies of the kit's macro views, made by the flow
kit = "build/kit"
# the new engine as its hand-off delivers it
engine_views = "build/handoff_si/pyr_engine"
top = "build/pyr_top_si"

[files]
# release 1.3's RTL with the macro clock gates and the write master's mend, synthesized at release 1.3's period
synth = "$top/synth/pyr_top.v"
def = "$top/final/pyr_top.def"
gds = "$top/final/pyr_top.gds"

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
gds = "$engine_views/pyr_engine.gds"
report = "build/signoff/pyr_engine_si/report.json"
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
