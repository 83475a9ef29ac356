include = "signoff/post_engine.limits.toml"
design = "designs/post_engine.json"

[files]
synth = "build/post_engine/synth/post_engine.v"
def = "build/post_engine/pnr/final.def"
gds = "build/post_engine/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/post_engine.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/post_engine.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
