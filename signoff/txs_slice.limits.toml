# SHUFFLE-TXS slice partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size, twice the slice estimate of 24,000 cells
cells = 48000

[limits]
# Static drop inside a slice; the top takes the other 1.5% of the 2% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power that the specification fixes
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func*"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.032]

# Update capacity: one control-block update every two cycles in each slice
[[goal]]
figure = "bench_slice_updates_per_cycle"
min = 0.5

# Frozen outline: 170 x 221 um (1:1.3), sized for 52% utilization on the routed database
[[goal]]
figure = "die_area_um2"
max = 37570
