include = "signoff/visalia_cq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/visalia_cq/synth/visalia_cq.v"
def = "build/visalia_cq/pnr/final.def"
gds = "build/visalia_cq/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/visalia_cq.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/visalia_cq.scan_shift.sdc"]

[[macro]]
name = "home_bank"
lef = "build/home_bank/handoff/home_bank.lef"
gds = "build/home_bank/handoff/home_bank.gds"
lib = { slow = "build/home_bank/handoff/home_bank.SS.lib", typical = "build/visalia_cq/views/home_bank.TT.lib", fast = "build/home_bank/handoff/home_bank.FF.lib" }

[[macro]]
name = "post_engine"
lef = "build/post_engine/handoff/post_engine.lef"
gds = "build/post_engine/handoff/post_engine.gds"
lib = { slow = "build/post_engine/handoff/post_engine.SS.lib", typical = "build/visalia_cq/views/post_engine.TT.lib", fast = "build/post_engine/handoff/post_engine.FF.lib" }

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

# Ports that the specification gives no func budget: hresetn is released in
# step with hclk, as an AHB input, and the scan ports carry nothing in func
# but keep the budgets of "Constraints and budgets" so their paths stay timed.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.15]
