include = "signoff/txs_slice.limits.toml"
design = "designs/txs_slice.json"

[files]
synth = "build/txs_slice/synth.v"
def = "build/txs_slice/final.def"
gds = "build/txs_slice/final.gds"

# Slice port budgets: the top registers every slice input at the port and takes
# every slice output into a flop, so each side has one flop and one wire of the
# top, given 40% of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.426]
output_ns = [0.0, 0.426]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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
reason = "scan chains are stitched by location after the first global placement and again by clock leaf after the tree"

# The distributor sends the two lanes of a cycle to two different slices, so only a bench of
# the slice alone can put both lanes of one cycle on one connection
[[extra_bench]]
top = "txs_slice_lanes_tb"
files = ["tests/slice/txs_slice_lanes_tb.sv"]
plusargs = ["+seed=1"]

# Update order and timing at the slice's own ports need lane words planned to the cycle, which the
# top's distributor does not allow
[[extra_bench]]
top = "txs_slice_timing_tb"
files = ["tests/slice/txs_slice_timing_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
