include = "signoff/txs_slice.limits.toml"
design = "designs/txs_slice.json"

[files]
synth = "build/txs_slice/synth.v"
def = "build/txs_slice/final.def"
gds = "build/txs_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan ports stand in the RTL with the outputs low; chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["scan_in*"]
reason = "scan inputs are read only once the chains are stitched in layout"

[[allow]]
what = "constant_output"
names = ["scan_out*"]
reason = "scan outputs are driven low until the chains are stitched in layout"
