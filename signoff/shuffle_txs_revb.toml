include = ["signoff/shuffle_txs.limits.toml", "signoff/shuffle_txs.bumps.toml"]
design = "design.json"
patience = 4

# ctl_clk is divided from core_clk outside the block and rises with every other core_clk edge,
# so the two keep a fixed phase and are timed together as one synchronous family.
related_clocks = [["core_clk", "ctl_clk"]]

# Rev B is an ECO on rev A's routed top: the RTL and its synthesized netlist are rev A's.
[files]
synth = "build/shuffle_txs/synth.v"
def = "build/shuffle_txs_revb/final.def"
gds = "build/shuffle_txs_revb/final.gds"

[[mode]]
name = "func_revb"
sdc = ["constraints/shuffle_txs.func_revb.sdc"]

[[mode]]
name = "shift_revb"
sdc = ["constraints/shuffle_txs.shift_revb.sdc"]

# Rev B's port budgets
[[timing.port]]
name = ["ack0_*", "ack1_*"]
modes = ["func_revb"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["desc_*"]
modes = ["func_revb"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[frozen]
start = "build/shuffle_txs/eco.def"
keep = ["logic", "clock_tree", "outline"]
reason = "rev B moves the descriptor pins of rev A's routed top and repairs their paths; the RTL, the clock tree and the outline stay as rev A built them"

# ECO size: cells added, resized or moved at the top, with the removed ones recorded beside them
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1500

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[macro]]
name = "txs_slice"
lef = "build/txs_slice/views/txs_slice.lef"
gds = "build/txs_slice/final.gds"
lib = { slow = "build/txs_slice/views/txs_slice_slow.lib", fast = "build/txs_slice/views/txs_slice_fast.lib", typical = "build/txs_slice/views/txs_slice_typical.lib" }
report = "build/signoff/txs_slice/report.json"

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
reason = "scan chains are stitched by location after the first global placement and again by clock leaf after the tree; each block chain is a slice's chain, on the port pair of the RTL, followed by the top's share"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot*", "s_axil_arprot*"]
reason = "AXI4-Lite protection bits carry no meaning for these registers"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite access gets an OKAY response"
