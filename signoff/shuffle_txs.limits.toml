# SHUFFLE-TXS top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, twice its estimate of 15,000 cells
cells = 30000

[limits]
# Static drop at the top; the slices take the other 0.5% of the 2% per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: rev A modes are func and shift, rev B adds func_revb and shift_revb
[[timing.clock]]
name = "core_clk"
modes = ["func*"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "ctl_clk"
modes = ["func*"]
period_ns = 2.133333
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.032]

# Port budgets of rev A. The ACK and descriptor entries are optional because
# rev B's own, tighter budgets must bind in its own modes; the catch-all below
# is stricter than both, so a name that matches nothing loosens no budget.
[[timing.port]]
name = ["ack0_*", "ack1_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
optional = true
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["db_*"]
modes = ["func*"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func*"]
input_ns = [0.0, 0.960]
output_ns = [0.0, 0.960]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: two events in and one descriptor out per cycle, from the
# sustained workload's FIGURE lines
[[goal]]
figure = "bench_events_per_cycle"
min = 2.0

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.0

# Frozen outline: 823 x 494 um (5:3), six slices in two rows of three with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 406562
