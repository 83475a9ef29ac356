# Visalia-CQ top level, B0 stepping: the ECO's layout on the routed A0 database, with the
# partitions' B0 views
include = "signoff/visalia_cq.limits.toml"
design = "design.json"
patience = 3

# The B0 files can be taken from another build folder with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/visalia_cq/synth/visalia_cq.v"
def = "$build/visalia_cq/b0/final.def"
gds = "$build/visalia_cq/b0/final.gds"

[frozen]
start = "$build/visalia_cq/pnr/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 top: it may only size cells and add buffers, and the clock tree, pins and outline stay as A0 built them"

# B0 adds or resizes at most 5% of A0's 16,456 standard cells (the routed A0 final.def, fill and
# taps left out)
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_resized) / 16456"
max = 5.0

# The B0 constraints add the 10 ps hold uncertainty and the 100 ps transition limit.
[[mode]]
name = "func"
sdc = ["sdc/visalia_cq.func.b0.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/visalia_cq.scan_shift.b0.sdc"]

# The partitions as handed off at B0, each with its own B0 run
[[macro]]
name = "home_bank"
lef = "$build/home_bank/b0/handoff/home_bank.lef"
gds = "$build/home_bank/b0/handoff/home_bank.gds"
lib = { slow = "$build/home_bank/b0/handoff/home_bank.SS.lib", typical = "$build/visalia_cq/b0/views/home_bank.TT.lib", fast = "$build/home_bank/b0/handoff/home_bank.FF.lib" }
report = "$build/signoff/home_bank_b0/report.json"

[[macro]]
name = "post_engine"
lef = "$build/post_engine/b0/handoff/post_engine.lef"
gds = "$build/post_engine/b0/handoff/post_engine.gds"
lib = { slow = "$build/post_engine/b0/handoff/post_engine.SS.lib", typical = "$build/visalia_cq/b0/views/post_engine.TT.lib", fast = "$build/post_engine/b0/handoff/post_engine.FF.lib" }
report = "$build/signoff/post_engine_b0/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously, released through the reset synchronizers of each clock domain"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "asserted at any time and released in step with hclk after at least two hclk edges with it low. The AHB slave's flops take it as a synchronous reset, and an edge that meets the assertion in its setup window may leave them mixed for one cycle, in which only a launch that was due at that edge can reach the bridge. Its assertion forces ahb_hreadyout and ahb_hresp at the ports"

# Register bridge between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_bridge_core.bridge_ack", "u_bridge_hclk.bridge_req"]
reason = "the bridge's request and acknowledge toggles and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_hclk.command_data", "u_bridge_hclk.command_address", "u_bridge_hclk.command_write", "u_bridge_hclk.command_post"]
reason = "the command is held from the request toggle until its acknowledge, and the core side takes it only once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.bridge_rdata"]
reason = "read data is held from the acknowledge toggle until the next command, and the AHB side takes it only once the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_post.cfg_rdata"]
reason = "bits 30 to 18 of the post engine's read data are tied low inside the engine, so its timing view has no arc for them"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["chi_rxreq_flit[20]", "chi_rxreq_flit[21]", "chi_rxreq_flit[22]", "chi_rxreq_flit[23]", "chi_rxreq_flit[24]", "chi_rxreq_flit[25]"]
reason = "address bits 5 to 0 select a byte within the line, and every read returns the whole 64-byte line"

[[allow]]
what = "unread_input"
names = ["chi_rxrsp_flit[18]", "chi_rxrsp_flit[19]", "chi_rxrsp_flit[20]", "chi_rxrsp_flit[21]", "chi_rxrsp_flit[22]"]
reason = "RespErr and Resp of a received response are ignored, since a SnpResp to SnpMakeInvalid always answers I"

# Ports that the specification gives no func budget: hresetn is released in
# step with hclk and timed as an AHB input into the slave's flops, and the
# scan ports carry nothing in func but keep the budgets of "Constraints and
# budgets" so their paths stay timed.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.15]
